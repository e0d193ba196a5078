r07: DRC of the r06 layout with the macros streamed empty, in four draws
=========================================================================

The 18 ``M4.S.2`` markers of r05 and r06 lay inside the bank macros. Each pair was a signal pin of the FakeRAM
abstract (24 x 24 nm at the macro's edge) and the same macro's own M4 supply strap, 24 nm further in, on the pins
that share a track with a strap (one in four, 67 of 267 bank pins and 34 of 138 FIFO pins). Our own scan of the whole
r05 GDS for the rule's condition found 604 such pairs, all inside macro outlines, and none between the block's wires
and a macro. The router's wires ended on the pins' inner edges, and the nearest M4 to M9 stack of the macro grid
was 1.2 um inside the edge. The GDS merge had copied each macro's LEF view into its cell, so sign-off read the
abstract as drawn metal.

The kit ships no layout for the FakeRAM macros, and its own flow streams them as empty cells. Commit 72a624c does
the same. Sign-off now takes them as black boxes with their LEF pins and does not count gaps among a black box's
own pins, while it still checks the block's wires against those pins. Outside the macro cells the GDS is unchanged,
layer by layer. The GDS of r06 was rewritten with the new merge and nothing else changed.

``signoff run --only drc`` ran four times on it, each with its own ``--out`` and 3 cores, about 41 minutes each:

.. list-table::
   :header-rows: 1

   * - draw
     - windows checked
     - judged markers
     - markers in rules that stock blocks break (not judged)
   * - default (the windows of r05 and r06)
     - 77 of 384
     - 0 (``M4.S.2`` 18 before, ``M8.S.5`` 103 in r05)
     - 49,735 in 14 rules
   * - ``--seed 1``
     - 77 of 384
     - 0
     - 49,628 in 15 rules
   * - ``--seed 2``
     - 77 of 384
     - 0
     - 48,028 in 14 rules
   * - ``--seed 3``
     - 77 of 384
     - 0
     - 50,126 in 15 rules

The default draw failed only on the pending row for ``M4.S.2``, under which nothing failed any more, and the row
was removed. Each draw checks a different sample of windows, and the four draws overlap, so together they cover
fewer than 308 distinct windows. Which windows each draw took is in its run folder and was not copied here. LVS
passed on the new GDS in a separate ``--only lvs`` run on the r05 layout.

Weak points: a fault that lies wholly inside a macro outline is no longer counted, since sign-off discounts the
macro's pin area. The macro's M4 obstruction keeps routing out of that area except for wire ends on the pins.
