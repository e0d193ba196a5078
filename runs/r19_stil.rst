r19: the STIL file read back against the netlist
=================================================

The views of each release hold ``ogm_mapper_scan.stil``, the nine chains with their ports, lengths, inversions and
cells in order, for test generation. No test-generation tool on this machine serves a block of this size, and our
scan shift run (``make scan-sim``) follows the chains in the netlist, not in the file, and shifts only. The new STIL
check reads the file as a test tool would. ``scripts/stil_cells.py`` turns its ``ScanStructures`` into an include
for ``tb/ogm_stil_tb.sv`` that names each cell's stored value in the views' netlist (``QN`` inverted on the scan
flip-flops) with its inversion from the scan input, and fails on any line it cannot parse, a length that differs from
the cells listed, a cell listed twice or a cell that is not a flip-flop of the netlist. The bench holds both resets
for eight cycles, then shifts four random patterns in, compares every cell with the file's prediction, captures with
one edge of ``scan_en`` low and compares every unloaded bit with the captured value of the cell that the file puts
there. The simulator runs the netlist with the kit's cell models at zero delay. ``make stil-sim`` joins the own checks
of both releases.

The check ran in the clone of run r17, taken to commit 315d703, on the views of run r17 (14 s for each release),
followed by ``make own-checks``, ``make eco1-own-checks`` and ``make own-checks-fails`` with the flat hold check of
run r18 and this one among them. All passed, and each failing case failed as it should.

.. code-block:: text

   STIL: 9 chains, 11417 cells, 4 patterns; 45668 loaded bits and 45668 unloaded bits compared
   STIL: captures changed 6075 cells and left 492 unknown
   STIL PASS

The figures are the same for both releases, whose chains are the same. Of the 492 unknown captures, the first
capture's 256 are the read-data registers of the bank macros (``u_bank[*].read_word``), which take the macros'
unwritten contents, by a run of the bench that printed them; the other captures' were not traced by name. An unload
compares them as unknown against unknown. The failing case takes the first inversion mark of ``chain1``
off a copy of the file, and the load then fails on 11,202 bits, from cell 1 of that chain on.

Not covered: the file has no procedures or timing, and the bench uses its own (both clock pins from one test clock,
``scan_en`` changed between edges). Nothing here generates patterns or grades faults, and the run has no delays.
Excerpt: ``r19_stil.txt``.
