Verification plan
=================

The design is checked against a Python reference model (``model/``) that
builds quantised 4-wide BVHs, traverses rays exactly as :doc:`spec` says,
and writes the testbench's cases into ``tests/cases/``. The self-checking
testbench (``tb/rtu_tb.sv``) drives the top level as dispatcher, L1,
triangle unit and AXI master, and compares every ray's leaf requests and
ray-done record with the model.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by
``model/make_cases.py``. Every file is plain ``$readmemh`` text, one word a
line, and starts with a comment line that names the generator.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Word
     - Contents
   * - ``nodes.hex``
     - 128 bits
     - L1 memory image. Word *w* holds bytes 16 *w* to 16 *w* + 15, so a
       node at byte address *A* is words *A*/16 to *A*/16 + 3 (beat 0
       first). Addresses lie below 0x100000; ``@`` lines give the word
       index.
   * - ``nodes2.hex``
     - 128 bits
     - Optional second image at the same addresses (hierarchy rebuilt in
       memory).
   * - ``rays.hex``
     - 256 bits
     - One ray a line, in ``ray_in_data`` format. Bits 15:0 of the ray ID
       are the ray's line number; bits 31:16 are arbitrary.
   * - ``expect.hex``
     - 64 bits
     - For each ray in line order, its leaf requests in order, as
       ``leaf_data`` with the slot field zero, then the word
       ``FFFFFFFFFFFFFFFF`` for its ray-done.
   * - ``index.hex``
     - 32 bits
     - For each ray, the word offset of its first entry in ``expect.hex``.
   * - ``info.hex``
     - 32 bits
     - Word 0 root address, 1 ray count, 2 words in ``expect.hex``, 3 node
       tests in all, 4 leaf requests in all, 5 leaves missed against an
       unbounded stack, 6 leaves repeated against it, 7 restarts in all.
   * - ``expect2.hex``, ``index2.hex``
     - 64, 32 bits
     - With ``nodes2.hex``: the same rays traversed on the second image.
   * - ``tmax.hex``
     - 32 bits
     - t-max cases: for each ray, an FP32 t-max update (0 for none).
   * - ``bound.hex``, ``bound_index.hex``
     - 64, 32 bits
     - t-max cases: each ray traversed with the update applied from its
       start.
   * - ``unbounded.hex``, ``unbounded_index.hex``
     - 64, 32 bits
     - Each ray traversed with an unbounded stack.
