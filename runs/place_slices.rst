Placement with slice-placed registers
=====================================

This run took the netlist of commit 9eca45a (68,859 cells after synthesis with 80 ps of setup uncertainty in place of 20) through the floorplan and placement of commit 9ddc583 (``make synth place``, 8 threads, about 50 s for synthesis and 50 s for placement).

Cause and fix
-------------

The first placement (runs/place_first.rst) missed setup at SS by 81.9 ps before any repair.
Its worst paths were logic that synthesis had closed without wires: a ripple of full adders in the feather's horizontal pass, and the array's column compression and accumulator.
Two changes followed.
Synthesis now keeps 60 ps more setup margin than the constraints, so it builds faster adders there.
A setup repair (``flow/place_repair.tcl``) runs after detailed placement, with a 10 ps margin, and is followed by legalization.

The placement also fixes the array's registers before global placement (``flow/slice_place.tcl``).
Each column is a stripe of 20.2 um between the macro rows.
Its 32 accumulator bits are four rows at the south end, next to the requantizer, and each of its eight processing elements is a band of 19 rows above them, in which every weight bit is a vertical slice of its 18 slot registers topped by its window bit.

Results
-------

Timing is at SS with ideal clocks, the placement's wire estimate, 5% derates and 20 ps of setup uncertainty, with scan flops, clock gates and the stitched chains in place.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run, before repair
     - this run, after repair
   * - WNS at SS (ps)
     - -81.9
     - -48.4
     - +22.3
   * - TNS at SS (ps)
     - -7,459.5
     - -191.7
     - 0
   * - worst hold at FF (ps)
     - -6.5
     -
     - -12.0 (line buffer inputs, repaired after the clock tree)
   * - instances
     - 69,846
     -
     - 77,689
   * - cell area and utilization
     -
     -
     - 21,948 um2, 64%

Before repair, the worst path ran from a window register through the partial products of ``pe[7]`` of column 5, whose last full adder drove a long wire to the carry-save register (193 ps for one cell).
The repair buffered and resized it.
The scan output ``scan_out[0]`` also missed by 26 ps against the 339 ps that the constraints then gave the scan ports in func mode; the ports carry nothing sampled in that mode and now keep 100 ps outside.

.. code-block:: text

   mask_post.across_d[0][0][9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  629.7  607.3   22.3 (MET)
   array.column[5].unit.column_sum_vector[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  620.8  598.4   22.4 (MET)
   array.column[1].unit.column_sum_vector[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  620.9  598.5   22.4 (MET)
   mask_post.line_buffer.macro/waddr_in[3] (fakeregfile_64x64)   58.0   46.0  -12.0 (VIOLATED)

The layout target check (``make layout-check``) passed on this placement:

.. code-block:: text

   PASS outline: starting utilization 63.0%
   PASS pins: 244 east pins in the display pipe's order, north to south
   PASS slvt: 6412 of 71698 cells, 8.94%
   PASS chains: 16 chains of 1373 to 1374 flops
   PASS slices: 9984 scripted registers on their sites
   LAYOUT TARGETS PASS

Run on a site list with one register moved and a chain report with one chain removed, the same check failed as it should (``FAIL slices: 1 of 9984 scripted registers off their sites``, ``FAIL chains: 15 chains, not 16``).

.. image:: place_slices.png

Not run: the clock tree, routing and every check after them. Timing here rests on the SRAM macros' typical-only Liberty views with a 10% derate, so the macro paths are estimates. The slice check after routing is still to be made.
