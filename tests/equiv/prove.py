#!/usr/bin/env python3
"""Equivalence proofs of invisible mutants, and property proofs that a mutant breaks"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

BOX_FILES = ["rtl/rtu_clock_gate.sv", "rtl/rtu_fp24_sub.sv", "rtl/rtu_fp24_mul.sv", "rtl/rtu_plane_setup.sv",
             "rtl/rtu_plane.sv", "rtl/rtu_sort4.sv", "rtl/rtu_box_tester.sv"]
PLANE_FILES = ["rtl/rtu_plane_setup.sv", "rtl/rtu_plane.sv"]
MATCHER_FILES = ["rtl/rtu_pkg.sv", "rtl/rtu_clock_gate.sv", "rtl/rtu_matcher.sv"]
BANK_FILES = ["rtl/rtu_pkg.sv", "rtl/rtu_clock_gate.sv", "rtl/rtu_node_buffer.sv", "rtl/rtu_sram_256x128.sv",
              "rtl/rtu_node_read.sv"]
MODELS = ["tests/unit/icg_model.sv", "tb/models/fakeram_256x128.v"]
RING_CUT = ["node_tmax_q", "node_internal_q", "node_leaf_q", "node_restarted_q", "node_threshold_q", "node_ray_q",
            "node_address_q", "node_base_q", "tag", "next_tag"]

SORT_LAST = "      sorted_valid <= last_q;\n"
TAG_STEP = ("      if (beat_valid && beat_index == 2'd0) begin\n"
            "        next_tag <= next_tag + 2'd1;\n"
            "      end\n")
TAG_FLIP = TAG_STEP + ("      else begin\n"
                       "        next_tag <= next_tag ^ 2'b10;\n"
                       "      end\n")
FETCH_STEP = ("    end else if (phase == 2'd2) begin\n"
              "      excluded_q <= row_block | req_root | fetch_now;\n"
              "      root_q <= req_root & ~row_block;\n"
              "      fetch_q <= fetch_now;\n"
              "      fetch_next <= fetch_pick;\n"
              "    end\n")
FETCH_EVERY = ("    end else begin\n"
               "      if (phase == 2'd2) begin\n"
               "        excluded_q <= row_block | req_root | fetch_now;\n"
               "        root_q <= req_root & ~row_block;\n"
               "        fetch_q <= fetch_now;\n"
               "      end\n"
               "      if (!(phase == 2'd2)) begin\n"
               "        fetch_next <= fetch_pick;\n"
               "      end\n"
               "    end\n")
MOVER = "    mover = ((waiting & has_step) != '0) ? first_one(waiting & has_step) : first_one(moving);\n"
TRAILING = "      if (offset[i]) begin\n        offset_trailing = 3'(i);"
ADDRESS_STEP = ("      if (phase == 2'd3) begin\n"
                "        bank_address[b] <= {fill_here[b] ? fill_line : read_line[b], 2'd0};\n"
                "      end else begin\n"
                "        bank_address[b][1:0] <= bank_address[b][1:0] + 2'd1;\n"
                "      end\n"
                "    end\n"
                "  end\n")
ADDRESS_PIN = ("      if (phase == 2'd3) begin\n"
               "        address_stored[b] <= {fill_here[b] ? fill_line : read_line[b], 2'd0};\n"
               "      end else begin\n"
               "        address_stored[b] <= {bank_address[b][7:2], bank_address[b][1:0] + 2'd1};\n"
               "      end\n"
               "    end\n"
               "  end\n\n"
               "  assign bank_address = address_stored ^ (64'(1) << 20);\n")

# A gate copy is (source, gate module, [(old, new)...]); every old text must occur exactly once
SORT_GATE = ("rtl/rtu_box_tester.sv", "rtu_box_tester_gate", [("rtu_sort4 u_sort", "rtu_sort4_gate u_sort")])
BUFFER_GATE = ("rtl/rtu_node_buffer.sv", "rtu_node_buffer_gate",
               [(ADDRESS_STEP, ADDRESS_PIN), ("  logic clear_all;\n", "  logic clear_all;\n  logic [BANKS-1:0][7:0] address_stored;\n")])

UNITS = {
    "box": {"files": BOX_FILES, "tops": ["rtu_box_tester", "rtu_box_tester_gate"], "miter": "box_tester_miter.v"},
    "ring": {"files": BOX_FILES, "tops": ["rtu_box_tester", "rtu_box_tester_gate"], "miter": "ring_miter.v",
             "expose": RING_CUT},
    "plane": {"files": PLANE_FILES, "tops": ["rtu_plane_setup", "rtu_plane", "rtu_plane_gate"], "miter": "plane_miter.v",
              "parameters": ["ROUND_UP=1"], "single_clock": True},
    "bank": {"files": BANK_FILES, "tops": ["rtu_node_buffer", "rtu_node_buffer_gate", "rtu_sram_256x128", "rtu_node_read"],
             "miter": "node_bank_miter.v", "memory": True},
    "buffer": {"files": BANK_FILES, "tops": ["rtu_node_buffer", "rtu_node_buffer_gate"], "miter": "buffer_miter.v"},
    "turns": {"files": MATCHER_FILES, "tops": ["rtu_matcher"], "miter": "fetch_turns.v", "single_clock": True},
    "floor": {"files": MATCHER_FILES, "tops": ["rtu_matcher"], "miter": "frame_floor.v", "single_clock": True,
              "expose": ["draft_q", "open_q"]},
    "order": {"files": BANK_FILES, "tops": ["rtu_sram_256x128", "rtu_node_read"], "miter": "bank_order_miter.v",
              "memory": True},
}

PROOFS = [
    {"name": "rtu 99", "unit": "box", "engine": "pdr",
     "what": "rtu_sort4: sorted_valid stuck at 1",
     "gates": [("rtl/rtu_sort4.sv", "rtu_sort4_gate", [(SORT_LAST, "      sorted_valid <= 1'b1;\n")]), SORT_GATE],
     "control": ("sorted_valid stuck at 0",
                 [("rtl/rtu_sort4.sv", "rtu_sort4_gate", [(SORT_LAST, "      sorted_valid <= 1'b0;\n")]), SORT_GATE])},
    {"name": "rtu 102, bank pins", "unit": "bank", "engine": "pdr",
     "what": "rtu_node_buffer: bank 2 address bit 4 inverted at the SRAM's pins",
     "gates": [BUFFER_GATE], "defines": {"GATE_BUFFER": "rtu_node_buffer", "PIN_MASK": "8'h10"},
     "control": ("address bit 4 inverted for reads only",
                 [], {"GATE_BUFFER": "rtu_node_buffer", "PIN_MASK": "gate_write[2] ? 8'h00 : 8'h10"})},
    {"name": "rtu 102, register pin", "unit": "buffer", "engine": "pdr",
     "what": "rtu_node_buffer: bank 2 address bit 4 inverted at the register's output, its hold path included, "
             "against the gold buffer with bit 4 of bank 2's address inverted on even beats",
     "gates": [BUFFER_GATE],
     "control": ("the same mutant against the gold buffer's own address", [], {"PLAIN_ORDER": "1"})},
    {"name": "rtu 102, word order", "unit": "order", "engine": "pdr",
     "what": "rtu_sram_256x128 with bit 4 of its address inverted on even beats, against the plain bank",
     "gates": [],
     "control": ("the order applied to reads only", [], {"READS_ONLY": "1"})},
    {"name": "rtu 112", "unit": "turns", "engine": "pdr", "kind": "property",
     "what": "rtu_matcher: fetch turns, the property that mutant 112 (the pick of the next fetch taken in every phase "
             "but phase 2) breaks",
     "gates": [],
     "control": ("mutant 112", [("rtl/rtu_matcher.sv", "rtu_matcher_gate", [(FETCH_STEP, FETCH_EVERY)])],
                 {"MUTANT": "1"})},
    {"name": "frame floor", "unit": "floor", "engine": "induction", "depth": 12, "kind": "property",
     "what": "rtu_matcher: a tile that asks for a usable bank in phase 2 means a read grant of a bank that its tile "
             "asked for, on a bank of its own, and a root request a root grant",
     "gates": [],
     "control": ("the last stage without its move of a waiting tile onto a free bank",
                 [("rtl/rtu_matcher.sv", "rtu_matcher_gate", [(MOVER, "    mover = first_one(moving);\n")])],
                 {"MUTANT": "1"})},
    {"name": "rtu_tile 26", "unit": "plane", "engine": "pdr",
     "what": "rtu_plane, far plane: offset[2] stuck at 1 as the condition of the trailing-zero count",
     "gates": [("rtl/rtu_plane.sv", "rtu_plane_gate", [(TRAILING, TRAILING.replace("offset[i]", "offset[i] || i == 2"))])],
     "control": ("offset[0] left out of the trailing-zero count",
                 [("rtl/rtu_plane.sv", "rtu_plane_gate", [(TRAILING, TRAILING.replace("offset[i]", "offset[i] && i != 0"))])])},
    {"name": "rtu_tile 99", "unit": "ring", "engine": "induction",
     "what": "rtu_box_tester: next_tag[1] inverted while no beat 0 arrives, bursts on the frame grid",
     "gates": [("rtl/rtu_box_tester.sv", "rtu_box_tester_gate", [(TAG_STEP, TAG_FLIP)])],
     "control": ("the same mutant with beat 0 in any cycle",
                 [("rtl/rtu_box_tester.sv", "rtu_box_tester_gate", [(TAG_STEP, TAG_FLIP)])], {"ANY_CYCLE": "1"})},
]

DEPTH = 40
ENGINE_SECONDS = 900


def say(message):
    print("equiv: %s" % message, flush=True)


def write_gate(work, source, module, edits):
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            raise RuntimeError("%s: the text to change occurs %d times, not once" % (source, text.count(old)))
        text = text.replace(old, new)
    original = os.path.splitext(os.path.basename(source))[0]
    heading = re.search(r"^module %s\b" % original, text, re.M)
    if not heading:
        raise RuntimeError("%s has no module %s" % (source, original))
    text = text[:heading.start()] + "module " + module + text[heading.end():]
    path = os.path.join(work, module + ".sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def yosys_script(unit, gates, defines, aiger):
    files = [os.path.join(ROOT, path) for path in unit["files"]] + gates
    reading = ["read_verilog -sv %s" % " ".join(os.path.join(ROOT, model) for model in MODELS)]
    modules = unit["tops"] + [os.path.splitext(os.path.basename(gate))[0] for gate in gates]
    tops = " ".join("--top %s" % top for top in dict.fromkeys(modules))
    parameters = " ".join("-G %s" % value for value in unit.get("parameters", []))
    reading.append("read_slang %s %s --single-unit --ignore-timing --ignore-assertions %s" % (tops, parameters, " ".join(files)))
    gate_names = [os.path.splitext(os.path.basename(gate))[0] for gate in gates]
    for signal in unit.get("expose", []):
        selection = ["%s/w:%s" % (module, signal) for module in [unit["tops"][0]] + gate_names
                     if module.startswith(unit["tops"][0])]
        reading.append("expose %s" % " ".join(selection))
    macros = " ".join("-D%s=%s" % (key, value.replace(" ", "")) for key, value in defines.items())
    reading.append("read_verilog -formal %s %s" % (macros, os.path.join(HERE, unit["miter"])))
    steps = reading + ["hierarchy -top %s" % os.path.splitext(unit["miter"])[0], "proc", "flatten"]
    if unit.get("memory"):
        steps += ["memory -nomap", "memory_map"]
    steps += ["setundef -init -zero", "opt -full"]
    if unit.get("single_clock"):
        steps += ["techmap", "opt -fast -nodffe -nosdff", "dffunmap"]
    else:
        steps += ["clk2fflogic", "opt -full", "setundef -init -zero", "techmap", "opt -fast"]
    steps += ["aigmap", "opt_clean", "write_aiger -zinit %s" % aiger]
    return "\n".join(steps) + "\n"


def output_literal(path):
    with open(path, "rb") as handle:
        lines = handle.read().split(b"\n")
    header = lines[0].split()
    latches, outputs = int(header[3]), int(header[4])
    if outputs != 1:
        raise RuntimeError("%s has %d outputs" % (path, outputs))
    return int(lines[1 + latches].split()[0])


def abc(work, aiger, engine, depth=DEPTH):
    reduced = os.path.join(work, "reduced.aig")
    commands = "read_aiger %s; strash; scleanup; &get; &scorr; &put; write_aiger -s %s; " % (aiger, reduced)
    if engine == "pdr":
        commands += "pdr -T %d" % ENGINE_SECONDS
    else:
        commands += "bmc3 -F %d; ind -F %d" % (depth, depth)
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=ENGINE_SECONDS + 300)
    log = result.stdout + result.stderr
    with open(os.path.join(work, "abc.log"), "w") as handle:
        handle.write(log)
    failure = re.search(r"asserted in frame (\d+)", log)
    if failure:
        return "differs", "an output differs in frame %s" % failure.group(1)
    if os.path.exists(reduced) and output_literal(reduced) == 0:
        return "equivalent", "the miter's output is constant 0 after signal correspondence"
    if engine == "pdr" and "Property proved" in log:
        return "equivalent", "property-directed reachability"
    if engine == "induction" and "Networks are equivalent" in log and ("No output asserted in %d frames" % depth) in log:
        return "equivalent", "%d-step induction and bounded check" % depth
    return "undecided", "no verdict from yosys-abc (see %s)" % os.path.join(work, "abc.log")


def attempt(proof, gates, defines, label, keep):
    unit = UNITS[proof["unit"]]
    work = tempfile.mkdtemp(prefix="rtu-equiv.")
    started = time.time()
    try:
        paths = [write_gate(work, source, module, edits) for source, module, edits in gates]
        aiger = os.path.join(work, "miter.aig")
        with open(os.path.join(work, "miter.ys"), "w") as handle:
            handle.write(yosys_script(unit, paths, defines, aiger))
        built = subprocess.run(["yosys", "-m", "slang", "-q", "-l", os.path.join(work, "yosys.log"), "-s",
                                os.path.join(work, "miter.ys")], capture_output=True, text=True, timeout=1800)
        if built.returncode != 0 or not os.path.exists(aiger):
            return "error", "yosys failed (see %s)" % os.path.join(work, "yosys.log")
        verdict, how = abc(work, aiger, proof["engine"], proof.get("depth", DEPTH))
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as problem:
        return "error", str(problem)
    finally:
        if not keep:
            shutil.rmtree(work, ignore_errors=True)
    if proof.get("kind") == "property":
        # The harness's output rises where the property fails
        shown = {"equivalent": "holds", "differs": "fails"}.get(verdict, verdict)
        how = how.replace("an output differs", "the property fails").replace("the miter's output", "the check's output")
    else:
        shown = verdict
    say("%s, %s: %s (%s), %.0f s" % (proof["name"], label, shown, how, time.time() - started))
    return verdict, how


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run, for example 'rtu 99' (default: all)")
    parser.add_argument("--keep", action="store_true", help="keep the work folders")
    arguments = parser.parse_args()

    # Check the tools before any proof
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            say("%s is not on the PATH" % tool)
            print("FAIL")
            return 1
    plugin = subprocess.run(["yosys", "-m", "slang", "-q", "-p", "help read_slang"], capture_output=True, text=True)
    if plugin.returncode != 0:
        say("yosys cannot load the slang frontend")
        print("FAIL")
        return 1

    chosen = [proof for proof in PROOFS if not arguments.names or proof["name"] in arguments.names]
    unknown = set(arguments.names) - {proof["name"] for proof in PROOFS}
    if unknown or not chosen:
        say("unknown proof %s; the proofs are %s" % (", ".join(sorted(unknown)), ", ".join(p["name"] for p in PROOFS)))
        print("FAIL")
        return 2

    # Prove each mutant, then see its control differ
    failed = []
    for proof in chosen:
        say("%s: %s" % (proof["name"], proof["what"]))
        label = "design" if proof.get("kind") == "property" else "mutant"
        verdict, how = attempt(proof, proof["gates"], proof.get("defines", {}), label, arguments.keep)
        if verdict != "equivalent":
            say("%s, %s: %s" % (proof["name"], label, how))
            failed.append(proof["name"])
        if "control" in proof:
            control = proof["control"]
            gates = control[1] or proof["gates"]
            defines = control[2] if len(control) > 2 else proof.get("defines", {})
            say("%s, control: %s" % (proof["name"], control[0]))
            verdict, how = attempt(proof, gates, defines, "control", arguments.keep)
            if verdict != "differs":
                say("%s, control: expected a difference, got %s (%s)" % (proof["name"], verdict, how))
                failed.append(proof["name"] + " control")

    if failed:
        say("not proved: %s" % ", ".join(failed))
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
