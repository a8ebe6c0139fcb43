Liberty views against route-3
=============================

The views of route-3 failed ``check_liberty.tcl`` with 1,887 of 4,278 port figures more than
10 ps from the routed macro. The views were written again from route-3's database with a changed
``flow/views.tcl`` (one corner a session), and checked by the unchanged ``make check-liberty``.

Causes
------

Each cause was isolated by changing one thing in the view session and comparing the model with
the check's flat figures at SS.

- Output loads counted twice. ``write_timing_model`` builds a clock-to-output table from the
  arrival at the SDC load and then adds the output driver's delay into the table's load again.
  At ``axi_bvalid`` the view gave 533.7 ps against 461.1 ps routed. Where both clocks launch an
  output, only one arc was kept, so ``axi_wready`` lost its 529 ps aclk path.
- One arc for early and late. The tool writes outputs from late arrivals only, and early paths
  are 4 to 5 % faster in this kit even without derates, which hid up to 23 ps of hold at SS.
- Inputs timed from a zero-slew edge, because the view SDC had no driving cell. The long north
  nets then differed by up to 18.5 ps (``nz_data[23]`` hold).
- No hold arcs on the resets, because the functional SDC cuts their hold check.

Derates, clock uncertainty, the generated aclk and the second model with aclk on the core_clk pin
were not causes: models written with and without derates came out byte for byte the same, and
once the loads were fixed the AXI4-Lite figures agreed within 3 ps.

Fix
---

The view session unsets the derates and lifts the hold cut on the resets. It reads the early and
late arrivals of every output at its SDC load, and shifts the tool's arc onto the late ones and a
copy onto the early ones, which carries ``sdf_cond : "early"`` so that OpenSTA keeps both. Data
inputs are driven by the SDC's BUFx2, and its delay into the pin, computed from the kit's tables
as OpenSTA computes it, is taken out of setup and added to hold.

.. code-block:: text

   route-3 views:  CHECK liberty FAIL: 1887 misses
   changed views:  CHECK liberty PASS   (1,428 figures a corner, none absent)

.. list-table::
   :header-rows: 1

   * - Corner
     - route-3 views, figures over 10 ps
     - worst
     - changed views, figures over 10 ps
     - worst
   * - SS
     - 655
     - ``axi_bvalid`` minimum clock-to-output +79.5 ps
     - 0
     - ``axi_arready`` −0.1 ps
   * - TT
     - 616
     - ``axi_bvalid`` +53.4 ps
     - 0
     - ``axi_arready`` −0.1 ps
   * - FF
     - 616
     - ``axi_bvalid`` +39.2 ps
     - 0
     - ``axi_arready`` −0.1 ps

A copy of the changed views with one early arc moved by 20 ps failed on exactly that arc
(``rsum_out_data[5]`` at SS, 478.1 ps in the view against 458.1 ps routed).

Open
----

- The views agree at the check's reference point: the SDC loads and a BUFx2 on each input. At SS
  with 20 fF on every output and a BUFx4 driver, 10 figures were over 10 ps (``axi_wready`` up
  to −38.5 ps, ``scan_out`` up to −16 ps, ``nz_valid`` and ``nz_data[23]`` about 10.5 ps), since
  the table's slope is the driver's alone and setup and hold stay at BUFx2's slew. Chain outputs,
  which see about 1 fF at the pair, moved by at most 5.8 ps there.
- An SDF condition without a ``when`` keeps the early arc. Readers other than OpenSTA may treat it
  differently.
- No port figure rests on the SRAM's typical-only model at SS. TT and FF were not scanned for it.
- This record is on route-3's database with the old divider. The final run's views were written
  and checked by the same script, and their figures are in the final run's record.
