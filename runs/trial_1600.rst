Trial at 625 ps
===============

The trial asks where release 1.2's RTL misses the 1.6 GHz grade before anything is changed (specification, Speed grade at 1.6 GHz).
Its RTL is that of release 1.2, merged into the sources at commit 78ab5c8, with the constraints of commit c3726ae, which read the period from ``CLOCK_PERIOD_PS``.
Two layouts were timed at 625 ps, both on the release floorplan (core 226.8 x 151.2 um) with scan, the 17 SRAM clock gates, 5% OCV and 20 ps of setup uncertainty in:

- run A, the layout of release 1.2's RTL synthesized and laid out at 677.965 ps (``make synth final``), then timed at 625 ps;
- run B, the same RTL synthesized and laid out at 625 ps, ``make synth final GRADE=1600 HOC_BUILD=build/trial1600``.

Run B's DEF (sha256 de28b1a0c85e...) came out byte for byte the same in build/hoc once 1600 became the default grade (commit 56920e8).
Each layout took about 4 minutes from netlist to GDS on 8 threads.

Endpoints by class
------------------

``make endpoint-groups`` times the routed netlist and parasitics at SS in OpenSTA and groups the setup endpoints below a bound by class of path, start unit and end register (checks/endpoints.tcl, checks/endpoint_groups.py).
Ports are timed here against this block's ``clk`` mean, as in the constraints; against the neighbours' 380 ps they are the neighbour port check's below.

Run A, the groups below 0 ps at 625 ps (169 endpoints in 26 groups, TNS -1,570.6 ps):

.. list-table::
   :header-rows: 1

   * - class
     - from
     - to
     - endpoints
     - worst (ps)
   * - input
     - ``mask_tready``
     - ``mask_post.mask_tdata``, ``stream_count``, ``stream_beat``, ``stream_half``, ``stream_read``, ``mask_tlast``, ``mask_tuser``, ``stream_finish``
     - 53
     - -33.9
   * - internal
     - blender
     - ``comp_tdata``, ``virt_low_2``, ``pass_high_4``, ``virt_high_2``
     - 19
     - -24.1
   * - internal
     - mask_post
     - ``upsampled_f``, ``blend_new``, ``horizontal_g``, ``across_d``
     - 8
     - -20.8
   * - input
     - ``isp_tdata``, ``isp_tuser``, ``isp_tvalid``
     - ``loader.in_data``, ``in_user``, ``in_valid``
     - 43
     - -18.3
   * - input
     - ``comp_tready``
     - ``blender.comp_tdata``, ``comp_tuser``, ``comp_tlast``
     - 24
     - -18.3
   * - from SRAM
     - the feather line buffer
     - ``mask_post.feather_data``
     - 6
     - -17.4
   * - input
     - ``pass_tvalid``
     - ``blender.pass_tready``, ``virt_tready``
     - 2
     - -14.3
   * - internal
     - array
     - ``array.column``
     - 14
     - -13.8

The sign-off of the 1.6 GHz limits on run A (``signoff run signoff/hoc_1600.toml --only slack``) read -29.7 ps of setup, at ``mask_tready`` to ``mask_tdata[28]``, and +6.0 ps of hold.
The worst internal path, -24.1 ps, is 22 ps better than the plan's estimate of about -46 ps, which took release 1.2's +7.4 ps less the whole 53 ps.

Run B has no endpoint below 0 ps, placed or routed.
Placed, by the placement estimate with ideal clocks, its worst setup slack is +20.6 ps, and 226 endpoints in 20 groups lie below 31 ps, 5% of the period, all internal or from the line buffer: ``array.column`` (103, +21.2 ps), ``mask_post.upsampled_f`` (26), ``mask_post.across_d`` (10, +20.6 ps), ``blender.pass_low_4`` and ``pass_high_4`` (25) and smaller groups in blender, mask_post, requant and loader.
Routed, 146 endpoints in 19 groups lie below 31 ps:

.. list-table::
   :header-rows: 1

   * - class
     - from
     - to
     - endpoints
     - worst (ps)
   * - input
     - ``isp_tdata``
     - ``loader.in_data``
     - 16
     - +9.1
   * - from SRAM
     - the feather line buffer
     - ``mask_post.feather_data``
     - 6
     - +10.9
   * - internal
     - array
     - ``array.column``
     - 50
     - +11.8
   * - input
     - ``mask_tready``
     - ``mask_post.mask_tdata``, ``stream_beat``, ``stream_count``, ``stream_read``, ``mask_tuser``, ``mask_tlast``
     - 42
     - +14.1
   * - internal
     - mask_post
     - ``horizontal_g``, ``across_d``, ``upsampled_f``
     - 14
     - +15.5
   * - internal
     - blender
     - ``pass_low_4``, ``pass_high_4``, ``virt_low_2``
     - 6
     - +21.1
   * - input
     - ``pass_tvalid``, ``comp_tready``
     - ``blender.pass_tready``, ``virt_tready``, ``comp_tvalid``, ``comp_tdata``
     - 12
     - +23.9

The other classes, from the same run with a bound of 120 ps:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - where
   * - SRAM input setup at the macro pins
     - +85.5
     - ``sequencer.feature_read_address`` to a feature bank's address pins
   * - macro clock gate enables
     - +86.7
     - the gate of feature bank 0/2
   * - other clock gate enables
     - +40.6
     - ``blender.count_gate``
   * - outputs
     - +87.5
     - ``mask_tvalid``

Port, gate and sign-off checks on run B
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - at 625 ps
     - at 677.965 ps
   * - ``make neighbour-ports``, input setup at SS
     - +7.95 ps (``isp_tdata[19]`` to ``loader.in_data[19]``)
     - +60.92 ps
   * - input hold at FF
     - +38.75 ps
     - +38.75 ps
   * - output setup at SS, output hold at FF
     - +88.67 ps, +18.37 ps
     - +141.64 ps, +18.37 ps
   * - ``make gate-enables``, setup at SS and hold at FF
     - +86.7 ps, +90.6 ps
     -
   * - sign-off ``--only slack,electrical`` (signoff/hoc_1600.toml)
     - PASS, setup +9.3 ps, hold +3.5 ps
     -
   * - ``make final-layout-check``
     - SLVT 18.38% (13,953 of 75,926 cells), starting utilization 63.6%, after routing 65.14%, every pin as in release 1.2
     -
   * - sign-off ``--only power,ir`` (signoff/hoc_1600.toml) and ``--only power`` (signoff/hoc.toml)
     - 89.48 mW in the workload (leakage 2.01 mW, macros 47.26 mW), IR drop 0.98%
     - 82.65 mW in the workload
   * - the flow's own report after routing
     - setup +8.0 ps, hold +11.6 ps, and its routed repair found nothing to mend
     -

The clock tree is the one of release 1.2's flow, with the ``clk`` mean at 352.98 ps at SS, against 353.4 ps in release 1.2.
The input path of ``isp_tdata[19]`` carries three hold buffers, 108 ps, because this block captures at about 326 ps while the neighbours launch at 380 ps, and its setup slack is what is left after them.

Cause
-----

Synthesis at 625 ps maps the long paths to faster cells and more SLVT (14.2% of the synthesized cells, against 10.2% at 677.965 ps), and the flow's repair after placement and after the tree then meets every class with the budgets of the constraints.
So the 53 ps do not have to come from the RTL, and the trial gives no failing path to change: every class meets 625 ps with the placement, the tree aim, the SRAM lead and the threshold mix of release 1.2's flow.
Run B's margins are thin at two places, the ``isp_`` inputs against the neighbours (+7.95 ps) and the sign-off's hold (+3.5 ps), and neither is an RTL matter.

What was not checked
--------------------

The trial ran no full sign-off and no DRC, and ``make endpoint-groups`` does not reproduce the sign-off's extraction, so its slacks differ from the sign-off's by a few picoseconds (run A: -33.9 ps against -29.7 ps).
The placement estimate has ideal clocks and shows no port class.
