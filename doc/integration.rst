========================
Roselite-FMU integration
========================

Roselite-FMU is delivered as one hard block, ``fmu_top``, in ASAP7.
It contains four placements of one hardened partition, ``rule_slice``, around a horizontal spine that holds the key intake, selector table, result combine, counters and the register port.
The core clock ``clk`` runs at 1.2 GHz (0.833 ns) and the management clock ``mgmt_clk`` at 250 MHz.
The ports, registers and timing of the interface are specified in *Roselite-FMU interface*, and this guide gives what you need to place, connect, power and time the block in your chip.

Every measured figure names the run that made it. The figures were first measured in run 24. Run 28 is the release 1.0 build (commit 05f332e): ``make signoff`` passed every step, its databases hold run 24's placement, wires and netlists, and each figure that names run 24 holds for release 1.0 as it stands.
Run 32 rebuilt the unit on the partition's characterized views and missed the flat clock insertion, so release 1.1 is not made. Run 33 changed the views' output tables and the unit's clock tree and missed it again; the tables of this guide are run 32's. Its partition is bit for bit release 1.0's, so partition figures hold for it. The unit figures of this guide that name run 23, 24 or 28 describe release 1.0's unit; those of the timing models and the free M6 tracks are run 32's or run 31's where the section says so.

Hand-off views
==============

You build the views from a clean checkout of the released commit:

.. code-block:: text

   make signoff
   make handoff

``make signoff`` rebuilds both levels to GDS and signs them off, and ``make handoff`` then writes the views of those databases into ``build/handoff/``.
Take the views only from a build in which ``make signoff`` has passed every step.

.. list-table::
   :header-rows: 1

   * - View
     - ``rule_slice``
     - ``fmu_top``
   * - layout
     - GDS
     - GDS, with one ``rule_slice`` cell placed four times
   * - abstract
     - LEF
     - LEF
   * - timing model
     - Liberty at SS and FF
     - Liberty at SS and FF
   * - netlist
     - Verilog
     - hierarchical Verilog, with four instances of ``rule_slice``
   * - parasitics
     - SPEF at each corner
     - SPEF at each corner
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

The folder also holds the flat timing reports of the two levels together and a manifest, ``manifest.csv``, with the size, SHA-256 and commit of every file.
Check each file against the manifest before you use it. The manifest of the release is kept in the repository (``runs/``).

.. list-table:: Files in ``build/handoff/``
   :header-rows: 1

   * - Level
     - Files
   * - ``rule_slice``
     - ``rule_slice.gds``, ``rule_slice.lef``, ``rule_slice.v``, ``rule_slice_SS.lib``, ``rule_slice_FF.lib``, ``rule_slice_SS.spef``, ``rule_slice_FF.spef``, ``rule_slice_func.sdc``, ``rule_slice_shift.sdc``
   * - ``fmu_top``
     - ``fmu_top.gds``, ``fmu_top.lef``, ``fmu_top.v``, ``fmu_top_SS.lib``, ``fmu_top_FF.lib``, ``fmu_top_SS.spef``, ``fmu_top_FF.spef``, ``fmu_top_func.sdc``, ``fmu_top_shift.sdc``
   * - both
     - ``flat/flat_timing_MODE_CORNER.md``, ``flat/paths_MODE_CORNER.txt`` and ``flat/flat_unit_MODE_CORNER.md`` for ``func`` and ``shift`` at SS and FF, ``abstract_vs_flat.txt`` and ``.csv``, ``unit_model_vs_flat.txt`` and ``.csv``, ``rc_corners.txt``, ``manifest.csv``

Each level's files sit in a folder of its own (``rule_slice/`` and ``fmu_top/``).

The kit gives one set of wire RC for every corner, so the SPEF files of the corners carry the same parasitics.
Sign-off extracts each level once and reads the same wire capacitance at SS, TT and FF.

Timing models against flat timing
---------------------------------

``make handoff`` times each level's hand-off Liberty in place of its netlist and SPEF and compares the result with flat timing of both levels, setup at SS and hold at FF, in ``func`` and ``shift``.
A model may read kinder than flat timing by at most 5 ps, and more pessimistic by at most 30 ps for setup and 15 ps for hold.
``make handoff`` fails when a row leaves these bounds, or when a path is found on one side only, and it still writes both tables.
A row without a path in either timing is listed as not judged.
Diff is the model's slack minus flat timing's, so a positive difference means the model reads kinder.

What the models hold
~~~~~~~~~~~~~~~~~~~~

Both levels' Liberty views are written in the same way, each corner from a session of its own with the routed database and its SPEF (``flow/lib/timing_view.tcl``).
The SDC's port delays, driving cells, input slews and loads are left out, so no driver or load of the writing session is counted into an arc.

.. list-table::
   :header-rows: 1

   * - Arc
     - Content
   * - setup and hold checks
     - The partition's or unit's internal data and clock paths with the derates of its constraint set (5% on cells and nets, 10% on the SRAMs), in tables over the clock pin's slew (10, 40 and 80 ps) and the data pin's slew (10, 40, 100, 200 and 320 ps). Do not derate the check arcs again.
   * - clock to output
     - Tables over the clock pin's slew and the output load, without a derate. Derate these arcs at your level, as the unit's constraint set does (``set_timing_derate -cell_delay``). Above the pin's own capacitance, delay and slew are those timed at the port under external loads of 0, 5, 10, 20 and 40 fF, so they hold the wire from the driving cell to the pin, and they are extrapolated from the last two loads beyond 40 fF. Arcs from an input straight to an output (``scan_en`` to the scan outputs, which no sign-off mode times) keep the load tables of the driving cell alone.
   * - arrival side
     - The FF view carries the earliest arrival at each output and serves hold; the SS view carries the latest and serves setup. Setup read from the FF view and hold read from the SS view are optimistic by up to the spread between the two (about 10 ps at a partition output).
   * - scan outputs
     - Their arcs hold only while ``scan_en`` is 1 (``when : "scan_en"``), so a mode that holds ``scan_en`` at 0 finds no path to them, as flat timing does.
   * - clock pins
     - Each clock pin carries the capacitance at which the constraint set's driver (``BUFx4_ASAP7_75t_R``) gives the delay that it gives into the pin's wire with the wire's RC. The unit's ``mgmt_clk`` wire carries 20.9 fF, of which the pin shows about 16 fF at SS. With another driver, take the clock insertion from the SPEF.
   * - maximum delays
     - The reset inputs' checks count no capture latency, because the constraint sets time them against a maximum delay that ignores clock latency.

The unit is built and signed off on the partition's own hand-off view: ``make handoff`` copies the unit's build views and renames the library only.

Partition model
~~~~~~~~~~~~~~~

The unit is timed with ``rule_slice_SS.lib`` or ``rule_slice_FF.lib`` in place of each partition's netlist and SPEF, under the unit's hand-off SDC of each mode, and each instance's worst port slack is compared with flat timing of both levels under the same SDC (``abstract_vs_flat.txt``), so that both sides count the unit's port budgets from one reference pin.
The rows *input* and *output* take every port path of an instance, the rows *func_input* and *func_output* the same without the scan ports.
In ``shift`` both timings hold each scan flop's SE pin at 1 in place of the ``scan_en`` port, because OpenSTA passes no clock through a clock gate whose SE is held at 1.

The table below is the file as written from run 39's hand-off views, in ps:

.. code-block:: text

   Worst port slack of each instance, flat timing against the unit timed on the partition's hand-off
   Liberty (Model), setup at SS and hold at FF, in ps. Diff is model minus flat, positive where the model
   reads kinder. Bounds: at most 5 ps kinder, and at most 30 ps (setup) or 15 ps (hold)
   more pessimistic.

   Mode  Instance   Ports       Check Corner      Flat     Model     Diff  Result
   func  u_slice_nw input       setup SS         50.52     51.99    +1.47  ok
   func  u_slice_nw input       hold  FF        108.09    109.22    +1.13  ok
   func  u_slice_nw output      setup SS        294.28    293.88    -0.40  ok
   func  u_slice_nw output      hold  FF         26.14     26.72    +0.58  ok
   func  u_slice_nw func_input  setup SS         50.52     51.99    +1.47  ok
   func  u_slice_nw func_input  hold  FF        108.09    109.22    +1.13  ok
   func  u_slice_nw func_output setup SS        294.28    293.88    -0.40  ok
   func  u_slice_nw func_output hold  FF         26.14     26.72    +0.58  ok
   func  u_slice_ne input       setup SS        115.30    117.09    +1.79  ok
   func  u_slice_ne input       hold  FF        122.48    122.76    +0.28  ok
   func  u_slice_ne output      setup SS         65.58     65.37    -0.21  ok
   func  u_slice_ne output      hold  FF         43.20     43.95    +0.75  ok
   func  u_slice_ne func_input  setup SS        115.30    117.09    +1.79  ok
   func  u_slice_ne func_input  hold  FF        122.48    122.76    +0.28  ok
   func  u_slice_ne func_output setup SS         65.58     65.37    -0.21  ok
   func  u_slice_ne func_output hold  FF         43.20     43.95    +0.75  ok
   func  u_slice_sw input       setup SS         79.29     79.71    +0.42  ok
   func  u_slice_sw input       hold  FF        108.21    109.60    +1.39  ok
   func  u_slice_sw output      setup SS        412.51    412.05    -0.46  ok
   func  u_slice_sw output      hold  FF         27.53     27.93    +0.40  ok
   func  u_slice_sw func_input  setup SS         79.29     79.71    +0.42  ok
   func  u_slice_sw func_input  hold  FF        108.21    109.60    +1.39  ok
   func  u_slice_sw func_output setup SS        412.51    412.05    -0.46  ok
   func  u_slice_sw func_output hold  FF         27.53     27.93    +0.40  ok
   func  u_slice_se input       setup SS        116.81    118.62    +1.81  ok
   func  u_slice_se input       hold  FF        119.88    120.57    +0.69  ok
   func  u_slice_se output      setup SS         61.16     60.74    -0.42  ok
   func  u_slice_se output      hold  FF         43.01     43.65    +0.64  ok
   func  u_slice_se func_input  setup SS        116.81    118.62    +1.81  ok
   func  u_slice_se func_input  hold  FF        119.88    120.57    +0.69  ok
   func  u_slice_se func_output setup SS         61.16     60.74    -0.42  ok
   func  u_slice_se func_output hold  FF         43.01     43.65    +0.64  ok
   shift u_slice_nw input       setup SS       9217.52   9218.99    +1.47  ok
   shift u_slice_nw input       hold  FF        108.09    109.22    +1.13  ok
   shift u_slice_nw output      setup SS       5531.31   5529.71    -1.60  ok
   shift u_slice_nw output      hold  FF         26.14     26.72    +0.58  ok
   shift u_slice_nw func_input  setup SS       9217.52   9218.99    +1.47  ok
   shift u_slice_nw func_input  hold  FF        108.09    109.22    +1.13  ok
   shift u_slice_nw func_output setup SS       9461.28   9460.88    -0.40  ok
   shift u_slice_nw func_output hold  FF         26.14     26.72    +0.58  ok
   shift u_slice_ne input       setup SS       9282.30   9284.09    +1.79  ok
   shift u_slice_ne input       hold  FF        122.48    122.76    +0.28  ok
   shift u_slice_ne output      setup SS       5689.85   5685.63    -4.22  ok
   shift u_slice_ne output      hold  FF         43.20     43.95    +0.75  ok
   shift u_slice_ne func_input  setup SS       9282.30   9284.09    +1.79  ok
   shift u_slice_ne func_input  hold  FF        122.48    122.76    +0.28  ok
   shift u_slice_ne func_output setup SS       9232.58   9232.37    -0.21  ok
   shift u_slice_ne func_output hold  FF         43.20     43.95    +0.75  ok
   shift u_slice_sw input       setup SS       9246.29   9246.71    +0.42  ok
   shift u_slice_sw input       hold  FF        108.21    109.60    +1.39  ok
   shift u_slice_sw output      setup SS       5534.64   5533.17    -1.47  ok
   shift u_slice_sw output      hold  FF         27.53     27.93    +0.40  ok
   shift u_slice_sw func_input  setup SS       9246.29   9246.71    +0.42  ok
   shift u_slice_sw func_input  hold  FF        108.21    109.60    +1.39  ok
   shift u_slice_sw func_output setup SS       9579.51   9579.05    -0.46  ok
   shift u_slice_sw func_output hold  FF         27.53     27.93    +0.40  ok
   shift u_slice_se input       setup SS       9283.81   9285.62    +1.81  ok
   shift u_slice_se input       hold  FF        119.88    120.57    +0.69  ok
   shift u_slice_se output      setup SS       5689.53   5685.58    -3.95  ok
   shift u_slice_se output      hold  FF         43.01     43.65    +0.64  ok
   shift u_slice_se func_input  setup SS       9283.81   9285.62    +1.81  ok
   shift u_slice_se func_input  hold  FF        119.88    120.57    +0.69  ok
   shift u_slice_se func_output setup SS       9228.16   9227.74    -0.42  ok
   shift u_slice_se func_output hold  FF         43.01     43.65    +0.64  ok

   64 of 64 rows within the bounds, 0 outside, 0 without a path in either timing.

In run 39 the partition model is within the bounds in all 64 rows, from 4.2 ps more pessimistic to 1.8 ps kinder than flat timing.
Run 32's one row outside (``shift`` output setup of ``u_slice_sw``, 8.5 ps kinder) came from an output load table that held only the driving cell's change of delay with load, not the wire to the pin (run 33).
Release 1.0's views read kinder in every row, input setup by 19 to 83 ps; run 31's record gives each cause and what the views do now.

Unit model
~~~~~~~~~~

The unit's own Liberty (``fmu_top_SS.lib`` and ``fmu_top_FF.lib``) is timed in a wrapper netlist that places the ``fmu_top`` cell once, with ports of the same names, under the unit's hand-off SDC of each mode.
Flat timing of both levels reads the same SDC with each level's netlist and SPEF.
In ``shift`` the model's run keeps the SDC's case analysis on ``scan_en``, because the model has no scan flops, while flat timing holds the SE pins as above.
The worst slack of each group of the unit's ports is compared (``unit_model_vs_flat.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
   * - ``key_in``
     - ``key_valid``, ``key_data``, ``key_desc``, ``key_sel``
     - ``clk``
   * - ``res_out``
     - ``res_valid``, ``res_matched``, ``res_bitmap``, ``res_desc``
     - ``clk``
   * - ``reg_in``
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``mgmt_clk``
   * - ``reg_out``
     - ``reg_ack``, ``reg_rdata``
     - ``mgmt_clk``
   * - ``scan_in``
     - ``scan_in``
     - ``clk``, and ``mgmt_clk`` for bit 10
   * - ``scan_out``
     - ``scan_out``
     - ``clk``, and ``mgmt_clk`` for bit 10
   * - ``reset_in``
     - ``rst_n``, ``mgmt_rst_n``
     - none, a maximum delay of 833 ps without clock latency and no hold check

The clock ports and ``scan_en``, which each mode holds, form no group.
The unit has no ``lk_``, ``wr_`` or ``rs_`` ports; those belong to the partition.

Every port delay of the hand-off SDC counts from a register clock pin inside the unit, which the model does not have.
The model's run therefore drops each reference pin and moves the delay by that pin's clock arrival in flat timing of the same mode and corner, later for an input and earlier for an output.
Timed on the unit's netlist with the partition's Liberty in ``func`` at SS, the SDC rewritten in this way gave every group's slack within 0.01 ps of the original SDC's. The other modes and corners were not compared in this way.

The table below is the file as written from run 39's hand-off views, in ps:

.. code-block:: text

   Worst slack of each port group of the unit, flat timing of both levels against the unit's hand-off
   Liberty (Model), both under the unit's hand-off SDC, setup at SS and hold at FF, in ps. Diff is model
   minus flat, positive where the model reads kinder. Bounds: at most 5 ps kinder, and at most
   30 ps (setup) or 15 ps (hold) more pessimistic.

   Mode  Ports    Check Corner      Flat     Model     Diff  Result
   func  key_in   setup SS         39.36     40.37    +1.01  ok
   func  reg_in   setup SS       1739.70   1742.09    +2.39  ok
   func  scan_in  setup SS         81.64     73.93    -7.71  ok
   func  reset_in setup SS        648.55    648.59    +0.04  ok
   func  res_out  setup SS        168.36    168.32    -0.04  ok
   func  reg_out  setup SS       2005.16   2003.69    -1.47  ok
   func  scan_out setup SS          none      none           no path
   func  key_in   hold  FF         17.21     17.31    +0.10  ok
   func  reg_in   hold  FF         21.18     21.19    +0.01  ok
   func  scan_in  hold  FF         24.48     25.58    +1.10  ok
   func  reset_in hold  FF          none      none           no path
   func  res_out  hold  FF         46.10     46.50    +0.40  ok
   func  reg_out  hold  FF         77.49     78.18    +0.69  ok
   func  scan_out hold  FF          none      none           no path
   shift key_in   setup SS       9203.84   9204.84    +1.00  ok
   shift reg_in   setup SS       7757.17   7759.56    +2.39  ok
   shift scan_in  setup SS       5621.12   5613.40    -7.72  ok
   shift reset_in setup SS        648.55    648.59    +0.04  ok
   shift res_out  setup SS       9337.88   9337.85    -0.03  ok
   shift reg_out  setup SS       7987.68   7986.22    -1.46  ok
   shift scan_out setup SS       5461.28   5459.71    -1.57  ok
   shift key_in   hold  FF         22.50     22.60    +0.10  ok
   shift reg_in   hold  FF         11.24     11.25    +0.01  ok
   shift scan_in  hold  FF         14.54     17.32    +2.78  ok
   shift reset_in hold  FF          none      none           no path
   shift res_out  hold  FF         40.81     41.21    +0.40  ok
   shift reg_out  hold  FF         87.42     88.12    +0.70  ok
   shift scan_out hold  FF         53.93     54.14    +0.21  ok

   24 of 28 rows within the bounds, 0 outside, 4 without a path in either timing.
     not judged: func scan_out setup SS, no path in flat timing or on the model
     not judged: func reset_in hold FF, no path in flat timing or on the model
     not judged: func scan_out hold FF, no path in flat timing or on the model
     not judged: shift reset_in hold FF, no path in flat timing or on the model

In run 39 the unit model is within the bounds in 24 of the 28 rows, from 7.7 ps more pessimistic to 2.8 ps kinder than flat timing, and 4 rows have no path on either side.
Run 32's two rows outside (``reg_out`` setup at SS, 6.9 ps kinder) came from the same cause as the partition's row (run 33).
Release 1.0's unit model was outside the bounds in 22 of 28 rows (reset 176 ps kinder, ``scan_out`` timed in ``func``).

Take the port timing of either level from flat timing, or from the netlist and SPEF, and not from the Liberty alone.

Constraints
-----------

The hand-off SDCs are the constraint set of each level (``constraints/``) expanded into plain SDC, one file for each mode.
Clocks, periods, uncertainties, derates, drivers, loads, port delays and exceptions are written out with their numbers, and ``scan_en`` is held by case analysis at 0 in ``func`` and 1 in ``shift``, as in sign-off.
Each port delay counts from the mean clock arrival at the level's registers, and the SDC names the register clock pin nearest that mean as its reference pin (``-reference_pin``).
Each file is written in an OpenROAD session on the level's final database, where the constraint set's helper leaves the macros' clock pins out of the mean: the SRAMs' and, in the unit, the partitions'.
In ``shift`` OpenSTA passes no clock through a clock gate whose scan enable is held at 1, so the mean covers the ungated registers alone; timing with the ``shift`` file should hold each scan flop's SE pin at 1 in place of the ``scan_en`` port, as the hand-off's own runs do, to reach the gated registers.
The files source no helper from the installed sign-off command, so any SDC reader takes them.
The derivation of every number is in *Partition constraint set*.

The reference pins of the hand-off SDCs written from run 39's databases are:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - ``clk``
     - ``mgmt_clk``
   * - ``rule_slice``
     - ``func``
     - ``u_group0.key_q[83]$_DFF_P_/CLK``
     -
   * - ``rule_slice``
     - ``shift``
     - ``u_ctrl.wr_sel[7]$_DFF_P_/CLK``
     -
   * - ``fmu_top``
     - ``func``
     - ``u_spine.west_bitmap[44]$_DFF_P_/CLK``
     - ``u_reg_frontend.g_stage[6].word[1]$_DFF_P_/CLK``
   * - ``fmu_top``
     - ``shift``
     - ``u_reset_sync.stage1$_DFF_P_/CLK``
     - ``u_reg_frontend.block_count[0]$_SDFFE_PN0P_/CLK``

Each file picks its reference pin with both corners loaded, where sign-off picks one a corner, so a port budget there can count from a pin a few ps off the mean at one corner.

Outline and placement
=====================

Coordinates are in um, with the origin at the lower-left corner of the level's outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
   * - ``fmu_top``
     - 456.084 x 420.660
     - 191,856 um\ :sup:`2`
   * - ``rule_slice``
     - 224.532 x 178.740
     - 40,133 um\ :sup:`2`

The outlines have been fixed since the RTL freeze and are derived in *Roselite-FMU design plan*, section "RTL freeze".
The M9 supply straps of the unit overhang its outline by 0.009 um at the north and south edges, so the unit's GDS extends from y = -0.009 to 420.669.

The four partitions are fixed in the unit as below (run 23's routed database). Both levels' floorplan databases of runs 23 and 24 are identical, so pins and placements hold for the release.
The DEF location is the lower-left corner of the placed outline, and the GDS origin is where the partition's own origin lands.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - DEF location
     - GDS origin
     - Placed outline
   * - ``u_slice_nw``
     - R0 (DEF N)
     - 0, 241.920
     - 0, 241.920
     - x 0 to 224.532, y 241.920 to 420.660
   * - ``u_slice_ne``
     - R0 (DEF N)
     - 231.552, 241.920
     - 231.552, 241.920
     - x 231.552 to 456.084, y 241.920 to 420.660
   * - ``u_slice_sw``
     - MX (DEF FS)
     - 0, 0.044
     - 0, 178.784
     - x 0 to 224.532, y 0.044 to 178.784
   * - ``u_slice_se``
     - MX (DEF FS)
     - 231.552, 0.044
     - 231.552, 178.784
     - x 231.552 to 456.084, y 0.044 to 178.784

The channel between the west and east partitions is 7.02 um wide and holds no cells.
The spine lies between y = 178.784 and 241.920 (63.136 um).
The south pair is lifted 0.044 um so that its mirrored M6 tracks fall on the unit's track grid.

Pins
====

Every signal pin of the unit is on M4 at the west or east end of the spine, at least 2 um from the partitions' corners.
Each pin is 0.084 x 0.024 um and touches the outline.
The key bus and the register port enter on the west edge, and the result bus leaves on the east edge.
The positions below are from run 23's routed database. The pin placer interleaves the groups, so a span gives the lowest and highest pin of its group.

.. list-table:: ``fmu_top`` signal pins
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - Pins
     - Edge
     - y (um)
   * - key intake
     - ``key_valid``, ``key_data``, ``key_sel``, ``key_desc``
     - in
     - 187
     - west
     - 205.260 to 235.212
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 50
     - west
     - 187.980 to 239.052
   * - register port
     - ``reg_ack``, ``reg_rdata``
     - out
     - 33
     - west
     - 180.876 to 220.428
   * - clocks
     - ``clk``, ``mgmt_clk``
     - in
     - 2
     - west
     - 239.916, 239.244
   * - resets
     - ``rst_n``, ``mgmt_rst_n``
     - in
     - 2
     - west
     - 213.516, 224.268
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 12
     - west
     - 196.236 to 239.820
   * - result
     - ``res_valid``, ``res_bitmap``, ``res_matched``, ``res_desc``
     - out
     - 130
     - east
     - 197.964 to 238.572
   * - scan
     - ``scan_out``
     - out
     - 11
     - east
     - 180.876 to 239.916

That makes 286 pins on the west edge and 141 on the east edge.

The partition's pins are all on its pin edge, y = 0 in its own coordinates, on M5 (0.024 x 0.240 um).
The inputs take the west half at a spacing of about 0.3 um, ``clk`` sits at the middle, and the outputs take the east half at about 1.6 um.
In the unit the pin edge faces the spine, at y = 241.920 for the north pair and y = 178.784 for the south pair.
MX mirrors about the x axis, so the x positions below hold in all four placements.

.. list-table:: ``rule_slice`` signal pins
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - Pins
     - x (um)
   * - rule write
     - ``wr_data``, ``wr_row``, ``wr_lane``, ``wr_en``
     - in
     - 238
     - 1.980 to 72.876
   * - lookup
     - ``lk_key``, ``lk_map``, ``lk_valid``
     - in
     - 121
     - 73.164 to 109.068
   * - reset
     - ``rst_n``
     - in
     - 1
     - 109.356
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 3
     - 109.692 to 110.268
   * - clock
     - ``clk``
     - in
     - 1
     - 112.284
   * - result
     - ``rs_valid``, ``rs_matched``, ``rs_bitmap``
     - out
     - 66
     - 114.252 to 219.324
   * - scan
     - ``scan_out``
     - out
     - 2
     - 220.908 to 222.540

The unit's supply pins are its M9 straps, and the partition's are its M6 straps, as described under `Power`_.

Routing layers over the unit
============================

.. list-table::
   :header-rows: 1

   * - Layers
     - Over each partition
     - Over the spine and the channel
   * - M1 to M5
     - the partition
     - the unit
   * - M6
     - the partition, except every third track, which is left free for your use
     - the unit, signals and power straps
   * - M7
     - the unit's power straps down to the partition
     - the unit, signals and power straps
   * - M8, M9
     - the unit's power grid
     - the unit's power grid

The free M6 tracks are for the chip's packet bus, which crosses the unit from east to west.
No other layer over the unit is open to your routing.

Free M6 tracks
--------------

M6 is horizontal, with a 0.064 um pitch and its first track at 0.016 um.
The partition keeps the first of every three tracks free, that is every track at y = 0.016 + 0.192 *k* in its own coordinates, 931 tracks from 0.016 to 178.576.
Because the south pair is lifted onto the unit's track grid, the free tracks of all four placements fall at y = 0.016 + 0.192 *k* in the unit's coordinates as well.
Over the south pair they run from y = 0.208 to 178.768, over the north pair from 241.936 to 420.496, and each spans the partition's width (x 0 to 224.532 and 231.552 to 456.084).

The tracks are kept free at both levels:

* The partition's database has an M6 obstruction of wire width along every free track, so its router never uses one, and the flow stops if a supply strap touches a free track or its spacing. The partition's own M6 supply straps lie on the two tracks between free ones.
* The partition's LEF abstract blocks M6 everywhere except a window of 0.096 um around each free track.
* The unit's database covers each window with an obstruction over every placement (930 of the 931 windows, see `Open items`_), so the unit's router keeps off the tracks too. These obstructions are database objects only and do not appear in the GDS.

In run 23 the unit routes no signal on M6 or M7 over any partition (read from its routed DEF), and its GDS has no M6 shape on any of the 4 x 931 free tracks over the partitions.

The free tracks run open across the unit, from x = 0 to 456.084 over each pair.
The unit's grid keeps no M6 in the 7.02 um channel beside the pairs, and an M6 obstruction over the channel keeps the unit's router off it, so a bus wire crosses from one partition to the other on the same track.
The channel's M5 and M7 straps stay and are joined through the spine's M6 straps and through M8.
In run 32 the floorplan stage reports all 1,862 free channel positions open, and the hand-off check of the unit's abstract finds every free track open over the partitions and across the channel.
Release 1.0's unit (run 28) had 133 short M6 straps in the channel, which covered 266 of the 1,862 positions.

Power
=====

Connect your grid to the unit's M9 straps.
They run north to south over the whole height, 1.6 um wide, 42 for each net: VSS centred at x = 4.0 + 10.8 *k* and VDD at x = 7.2 + 10.8 *k* (*k* = 0 to 41).
Below them the M8 straps run east to west, 1.6 um wide at 5.4 um for each net, and M7 straps carry the supply down to the partitions' M6 straps and to the spine's grid.
Over each partition the unit draws M7 pairs at 10.8 um and a spine of four narrower straps of each net along the partition's centre line.
The partition's supply pins are its M6 straps, 65 for each net, 0.032 um wide and 2.688 um apart, across its full width.

The specification's limit on static IR drop is 2.5% of the supply for each rail, shared between the levels because a partition's drop adds to the unit's.
Each level's drop is a static analysis by its sign-off, with ideal supplies at its own supply pins and the power of the workload bench run at TT.
The unit counts each partition with the 101.5 mW of the partition's own run (run 24).

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 2.5%
     - VDD, run 24
     - VSS, run 24
     - Worst point, run 24
   * - ``rule_slice``
     - 1.0%
     - 0.563%
     - 0.542%
     - ``sram_clock_buffer_10`` at (148.122, 176.310)
   * - ``fmu_top``
     - 1.5%
     - 0.791%
     - 0.852%
     - ``u_slice_se`` at (343.818, 89.936)

Added rail by rail, the two levels drop at most 0.791 + 0.563 = 1.354% on VDD and 0.852 + 0.542 = 1.394% on VSS (run 24) from your supply at the M9 straps, against 2.5%.
The SRAM power is only what their Liberty views and the sign-off configuration's 5 mW a macro give, and the activity comes from a simulation without cell delays, so glitch power is left out.
The figures are therefore estimates, and no dynamic drop was analysed.

Clocks
======

The unit's ``clk`` pin is on the west edge at y = 239.916.
A trunk runs along the spine to its centre and splits to the four partition clock pins, and the unit's own registers are hung from it to match.
Insertion and skew are taken from the unit pin at SS, with the 5% late derate and a ``BUFx4_ASAP7_75t_R`` driving the pin.

.. list-table:: ``clk``
   :header-rows: 1

   * - Figure
     - Limit
     - run 24
   * - insertion, unit pin to the latest register
     - 595 ps
     - 556.8 ps
   * - skew across the partitions
     - 100 ps
     - 72.9 ps
   * - trunk, unit pin to a partition clock pin
     - 255 ps (budget)
     - 204.6 to 207.8 ps
   * - partition mean against the unit's registers' mean, SS
     - 25 ps
     - 9.6 to 12.8 ps
   * - partition mean against the unit's registers' mean, FF
     - 25 ps
     - 1.6 to 17.8 ps

The latest register, ``u_slice_ne/u_group0.grp_bitmap_q[6]``, sets the insertion (run 24).
At FF the insertion is 354.9 ps and the trunk 132.9 to 146.6 ps.
The insertion and skew limits are the specification's, the trunk budget and the offset limit are derived in *Roselite-FMU design plan*, section "Clock tree", and *Partition constraint set*, section "Clock offset".

The partition's constraints put a source latency of 255 ps on its ``clk``, the trunk budget from the unit pin to a partition clock pin.
It is common to every path of the partition and to the mean from which its port budgets count, so no slack of the partition depends on it.
When you time the unit, its trunk is in the unit's netlist and SPEF, and the 255 ps plays no part.

``mgmt_clk`` enters on the west edge at y = 239.244 and drives a small tree of its own in the register port front end.
Its mean register arrival at SS is 229.1 ps (run 24's sign-off).

The two clocks are asynchronous, and every path between them is bounded to 833 ps ignoring the clock trees, with no hold check.

Reset
=====

``rst_n`` resets the core and ``mgmt_rst_n`` the register port front end.
Both are active low and asynchronous at the pin, and each is synchronized into its own clock by two flip-flops and then acts as a synchronous reset.
Hold each reset low for at least one cycle of its clock, and keep both clocks running during reset.
Each reset pin is bounded to 833 ps to its synchronizer, ignoring the clock tree, with no hold check.
After a core reset the unit clears every table and accepts keys from the 130th ``clk`` edge after release, as *Roselite-FMU interface*, section "Initialization", gives.

Scan
====

Every flip-flop is on one of 11 chains, and no chain mixes the clocks.
Shift runs both clocks at 100 MHz with ``scan_en`` at 1.
In functional use hold ``scan_en`` at 0. Every ``scan_out`` port is gated with ``scan_en`` and then reads 0.

The lengths below were traced in run 23's routed databases from each ``scan_in`` port to its ``scan_out`` port.
They agree with the scan shift simulation of run 23 (partition chains 1,093 and 1,092, unit chains 8 to 10), which runs on the placed netlists with each partition chain modelled by one flip-flop at the unit.

.. list-table::
   :header-rows: 1

   * - Unit chain
     - Clock
     - Path
     - Flip-flops
     - Data out
   * - 0, 2, 4, 6
     - ``clk``
     - ``scan_head[k]``, then chain 0 of ``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw``, ``u_slice_se``
     - 1,094
     - inverted
   * - 1, 3, 5, 7
     - ``clk``
     - ``scan_head[k]``, then chain 1 of the same partition
     - 1,093
     - true
   * - 8
     - ``clk``
     - unit registers, west half
     - 1,135
     - inverted
   * - 9
     - ``clk``
     - unit registers, east half
     - 1,136
     - true
   * - 10
     - ``mgmt_clk``
     - register port front end
     - 350
     - true

The chains hold 11,369 flip-flops, 4 x 2,185 in the partitions and 2,629 in the unit.
The ASAP7 scan flip-flop has only an inverted output, so every flip-flop inverts the shifted data.
The last column gives how a bit leaves the chain against how it entered, from the inversions that the scan shift simulation measured in run 23 (the head register of chains 0 to 7 passes its bit through an inverter as well, so that stretch does not invert).

Port environment
================

The unit is signed off with the drivers, loads and budgets below, which are the specification's (*Roselite-FMU interface*, section "Electrical environment") and the scan budgets of *Partition constraint set*, section "Unit ports".
Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.
Delays are in ps and count from the mean clock arrival at the unit's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - In ``shift``
   * - ``key_*``
     - ``clk``
     - 0, 375
     -
     - as ``func``
   * - ``res_*``
     - ``clk``
     -
     - 0, 417
     - as ``func``
   * - ``reg_*``
     - ``mgmt_clk``
     - 0, 1600
     - 0, 1600
     - as ``func``
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 0, 375
     - 0, 417
     - 0, 4000
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``mgmt_clk``
     - 0, 1600
     - 0, 1600
     - 0, 4000
   * - ``scan_en``
     - ``clk``
     - 0, 375
     -
     - held at 1
   * - ``rst_n``, ``mgmt_rst_n``
     - none
     - at most 833 to the synchronizer
     -
     - as ``func``

``scan_en`` also reaches ``mgmt_clk`` registers. Those paths fall under the 833 ps bound between the clocks.
Your side must meet these budgets. The minimum delays of 0 mean that an input must not change before the edge from which the budgets count, and that an output never changes before it.

Verification
============

.. list-table::
   :header-rows: 1

   * - Check
     - How
     - Result
     - Not covered
   * - sign-off of each level
     - the installed ``signoff`` command, every check
     - SIGNOFF PASS on both levels (run 24, and run 28, the release build), setup +15.0 ps at SS and hold +1.6 ps at FF in the partition, setup +26.8 ps and hold +13.4 ps in the unit, and ``signoff run --release`` passes on both (run 28's record)
     - antenna, since the kit has no antenna rules
   * - DRC
     - the sign-off command's deck (258 rules) on the GDS of each level
     - no class of error beyond what a stock ASAP7 block shows (run 24)
     - markers in rules that stock blocks also break are not judged (15 rules in the partition and 16 in the unit in run 23), the deck runs on a sample of windows (83 of 414 in the partition and 396 of 1,978 in the unit in run 23), and the SRAMs are black boxes taken as their LEF pins
   * - LVS
     - the sign-off command, which traces the GDS's metal and vias to the cells' pins
     - no opens, no shorts, every port labelled on its pin (run 24)
     - the kit has no LVS deck, so no device is extracted, and the unit traces each partition to its pins only (the partition's own check covers its inside)
   * - flat timing
     - the project's flat timing of both levels at SS and FF, ``func`` and ``shift``, with each instance's SPEF
     - every path met (run 24), least setup +15.47 ps at SS and least hold +1.63 ps at FF, both inside the partitions
     - TT
   * - scan shift
     - simulation of every chain
     - every chain shifts (run 24)
     - placed netlists only, with the partitions modelled at the unit
   * - static IR drop
     - the sign-off command
     - see `Power`_
     - dynamic drop

The flow's own ``make lvs`` was not used, because it fails as installed.
The platform defines no CDL netlist and no LVS deck for ASAP7, and on a copy of run 23's routed partition the target stopped at its CDL step with ``can't read "::env(CDL_FILE)": no such variable``.

The SRAM macros have only a typical timing view.
Sign-off and flat timing derate it by 10% early and late at every corner, so every figure that rests on a macro path is an estimate: the macro paths themselves, the slack of the partitions and the flat timing.
The power and IR figures are estimates for the reason given under `Power`_.

Open items
==========

* The unit's port registers span 31.8 ps before their mean at SS, inside sign-off's 41.65 ps but 1.8 ps over the design plan's 30 ps (run 24). Flat timing meets every port hold with at least +33.2 ps.
* The partition's hold at FF passes by 1.6 ps and its setup at SS by 15.0 ps, alone and in flat timing (run 24).
* In release 1.0, 266 of the free M6 track positions are blocked in the channel by the unit's M6 straps, as described under `Free M6 tracks`_. The grid that clears them has not yet been routed or signed off. The track at each partition's pin edge stays covered in the unit's abstract.
* Over each partition the unit's database covers 930 of the 931 free tracks. The track nearest the pin edge (0.016 um inside the partition) is open to the unit's router; the hand-off check finds no unit M6 wire on any open track.
* Neither Liberty model keeps within the bounds on run 28's views, as given under `Timing models against flat timing`_, so take port timing from flat timing or from the netlist and SPEF.
* Global placement of the unit runs at a step coefficient of 1.02 and stops at an overflow of 0.19, short of the point where the region guides make it diverge.
* The partition's ECO stage routes clean but is not part of the sign-off chain (run 25). The unit's ECO round only swaps thresholds.
* The design comes to 76,861 standard cells after routing (run 24), against the plan's estimate of 96,000. No logic was added to reach a size.
* Some code is still duplicated between the two SRAM wrappers, their simulation models and the two levels' flow settings.
