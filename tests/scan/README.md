# Scan flush

`flush.py` shifts a pattern through every scan chain of a gate-level netlist and checks it at every `scan_out` bit. It reads the netlist as OpenROAD's `write_verilog` writes it, without supply pins. For the top you give the top's netlist and the tile's, because each top chain runs through two chains of one tile.

Run it from the project root:

    tests/scan/flush.py rtu_tile build/rtu_tile/final.v
    tests/scan/flush.py rtu build/rtu/final.v build/rtu_tile/final.v

The work folder is `build/scan/TOP` unless you give `--out`. The script ends with `SCAN FLUSH PASS` or `SCAN FLUSH FAIL`, and exits with 1 on any failure, a missing file or a crash included.

## How it works

| Step | What happens |
|---|---|
| Read | The netlists are parsed, and every pin is sorted into loads and drivers from the kit's cell models. |
| Trace | Each chain is followed from its `scan_in` bit through `SI` and `QN`, past buffers and inverters and through the tile's own chains, to the `scan_out` bit it reaches. A fork, a break, a loop or an end on the wrong `scan_out` bit fails. |
| Count | Every `SDFH` flop must lie in exactly one chain and every tile chain must be used once. The expected length of a chain is its number of flops, and its polarity is the parity of its flops and inverters. |
| Domains | Each flop's clock is traced back through buffers, inverters and clock gates to a clock port. Where a chain passes from one domain to another, a lockup latch of the launching clock must stand between them. |
| Shift | Verilator builds the netlists with the kit's combinational models, the sequential models in `sequential_cells.v` and port-only stubs of the SRAMs. With `scan_en` and `scan_mode` at 1 and every clock port on one 10 ns clock, the bench shifts 0011 and then random bits for the longest chain's length plus 200 cycles. |
| Judge | Every bit that has passed the whole chain is compared with the bit that went in, inverted if the chain inverts. Each chain needs at least 200 right bits and none wrong. |

The kit's sequential models update their outputs through UDPs in the active region, so a flop behind a clock gate or a clock buffer would capture a bit launched in the same edge. `sequential_cells.v` holds models of `SDFH`, `SDFL`, `DFFHQN`, `DFFLQN`, `DLL`, `DHL` and `ICG` that update through non-blocking assignments instead. Every other cell uses the kit's own model.

The simulation has no delays, so it cannot show a hold miss on a scan path. A missing lockup latch is found by the trace, not by the shift.

## Options

| Option | Effect |
|---|---|
| `--out DIR` | Work folder for the models, the bench, the build and the logs |
| `--extra-cycles N` | Shift cycles beyond the longest chain (200) |
| `--seed N` | Seed of the pattern and of the flops' start values (1) |
| `--black-box PATTERN` | Macros to stub (`fakeram*`); may be given more than once |
| `--timeout S` | Limit for the build and for the simulation, in seconds (7200) |

## Test of the flush

`test_flush.py` runs the flush on a tile netlist and on broken copies of it, and on a top netlist with a lockup latch removed if you give one:

    tests/scan/test_flush.py build/rtu_tile/final.v build/rtu/final.v

| Case | Expected result |
|---|---|
| `good` | pass |
| `clock_tree` | pass, with the flops clocked through one to four buffers |
| `si_moved` | fail: one flop's `SI` moved to a net that already feeds another `SI` |
| `scan_enable_off` | fail: one flop's `SE` tied low |
| `missing_netlist` | fail: the netlist file does not exist |
| `lockup_removed` | fail: the top's first lockup latch removed and its input joined to its output |

Each failure must show its own message, and the script ends with `SCAN FLUSH TEST PASSED`.
