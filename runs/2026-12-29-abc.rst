Run abc-1: the long path in ABC's report and the cell count
===========================================================

Run abc-1 traced the 10.8 ns that ABC's ``stime -c`` prints in the three-lane synthesis. It ran a
copy of ``flow/synth.tcl`` with ``map -v``, ``stime -c -p`` after ``map``, ``buffer -c`` and
``dnsize``, and the design saved ahead of ABC, on the RTL of commit 80f60b6 (whose logic is
2153a75's) and of 94c9bbf, at three and four lanes. The copy's netlist of 80f60b6 is the flow's
own, byte for byte (75,882 cells). ABC was then run again on the saved input with other ``map``
required times, and OpenSTA timed each netlist at SS with ideal clocks and the functional
constraints.

The path
--------

.. code-block:: text

   ABC: Path  0 --      57 : 0  149 pi                  Df = 188.1   S = 427.8 ps
   ABC: Path  1 --   32561 : 1  177 INVx1_ASAP7_75t_L   Df = 723.9   S =1056.3 ps
   ABC: Path  2 --   32564 : 2  504 NOR2x1_ASAP7_75t_R  Df =2625.3   S =3548.0 ps
   ABC: Path  9 --   70225 : 2  432 NAND2x1_ASAP7_75t_R Df =5977.6   S =4568.5 ps
   ABC: Start-point = pi56 ($auto$dfflibmap.cc:480:dfflibmap$125211).  End-point = po8289 (...)

The start is the QN of ``own_load``, the end the enable mux of
``u_product_engine.operand_b[122]``, through the product engine's grant and
``u_product_engine.accept`` (403 mux selects). The figure is taken before ``buffer -c``: four nets
on the path drive 149 to 504 pins unbuffered. After ``buffer -c`` ABC reads 743.2 ps, after
``dnsize`` 734.0 ps, and OpenSTA times the same start and end at 617.8 ps (+272.1 ps).

The count
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``map`` required time
     - Cells
     - OpenSTA worst core_clk slack
   * - 94c9bbf, flow's script
     - its own, 1,041 ps
     - 67,448
     - −126.8 ps
   * - 2153a75, flow's script
     - its own, 758 ps
     - 75,882
     - +98.8 ps
   * - 2153a75, ``map -D 937``
     - 937 ps
     - 66,485
     - +65.2 ps
   * - 2153a75, ``map -D 1041``
     - 1,041 ps
     - 65,491
     - +35.2 ps
   * - Four lanes, frozen RTL, flow's script
     - its own, 679 ps
     - 80,220
     - +154.6 ps
   * - Four lanes, frozen RTL, ``map -D 937``
     - 937 ps
     - 67,257
     - +161.6 ps

``map`` gets no required time from the flow, so it takes its own longest path, which 2153a75
shortened by 283 ps. That, not the long path above, moved the count. The synthesis settings were
not changed, since the outline is sized on 75,882 cells.

Corrections
-----------

Run place3-3's record and the plan gave the cell mix of the swing as about 2,400 more OAI21 and
1,000 fewer AO32. Summed over the threshold voltages it is 3,181 more OAI21 (1,179 to 4,360), 637
more AO32 and 1,056 fewer AO22. The plan's 80,011 cells for the four-lane build belong to the RTL
of 94c9bbf; the frozen RTL gives 80,220. The plan now says so.

Not run
-------

No ``map -D`` variant was placed, so their slack after repair is unknown.
