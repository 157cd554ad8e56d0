========================
Partition constraint set
========================

Roselite-FMU is timed at two levels: the unit ``fmu_top`` and its partition ``rule_slice``, which is hardened once and placed four times (``u_slice_nw`` and ``u_slice_ne`` in R0, ``u_slice_sw`` and ``u_slice_se`` in MX).
Each level has one constraint set, arranged by clock and interface.
The same set serves the flow and both sign-off modes, and the partition's set serves all four placements unchanged, so its port budgets are taken from the worst placement.
This guide gives the modes, the unit's budgets and exceptions, and then derives the partition's budgets.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Levels
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - both
     - 833 ps
     - 10 ns
     - 25 ps
     - 8 ps
   * - ``mgmt_clk``
     - ``fmu_top``
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps

Sign-off names the mode in ``SIGNOFF_MODE`` and the value of ``scan_en`` in ``SCAN_EN_HELD`` (0 in ``func``, 1 in ``shift``), and the constraints hold ``scan_en`` by case analysis only when that variable is set.
The flow sets neither, so it times ``func`` with ``scan_en`` free, and its hold repair then also covers the shift paths.

Every cell and net is derated by 5% early and late.
The SRAM macros have only a typical view and are derated by 10% each way, so every figure that rests on them is an estimate.
Port budgets count from the mean clock arrival at the level's registers, as sign-off requires, and are given in ps.

Unit ports
==========

The unit's budgets, drivers and loads are the specification's (*Roselite-FMU interface*, section "Electrical environment").
Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``key_*``
     - ``clk``
     - 0, 375
     -
   * - ``res_*``
     - ``clk``
     -
     - 0, 417
   * - ``reg_*``
     - ``mgmt_clk``
     - 0, 1600
     - 0, 1600
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 0, 375 (``shift``: 0, 4000)
     - 0, 417 (``shift``: 0, 4000)
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``mgmt_clk``
     - 0, 1600 (``shift``: 0, 4000)
     - 0, 1600 (``shift``: 0, 4000)
   * - ``scan_en``
     - ``clk``
     - 0, 375 (its paths to ``mgmt_clk`` registers fall under the 833 ps bound between the clocks)
     -

The scan ports enter with the key bus on the west edge and leave with the result bus on the east edge, so in ``func`` they take those buses' budgets.
In ``shift`` they take 40% of the period, the share that the register port takes of its own.
The functional ports keep their ``func`` budgets in ``shift``.

Exceptions
==========

Every exception has its reason in a comment above it.

.. list-table::
   :header-rows: 1

   * - Level
     - Exception
     - Reason
   * - both
     - case analysis on ``scan_en`` (sign-off only)
     - The port is static in each mode.
   * - ``fmu_top``
     - ``rst_n`` and ``mgmt_rst_n``: maximum delay 833 ps ignoring clock latency, no hold check
     - Each pin feeds only its two-flop synchronizer and has no clock.
   * - ``fmu_top``
     - ``mgmt_clk`` to ``clk`` and back: maximum delay 833 ps ignoring clock latency, no hold check
     - The request and acknowledge levels pass through ``sync_2ff``, and the held request fields, staging words and read data are taken only after the synchronized level is seen.
   * - ``rule_slice``
     - hold multicycle of 1 on the ``wd_in`` pins of the lane macros
     - See `Lane write data`_.

The 833 ps bound is the specification's limit on every crossing and asynchronous input.

Partition budgets
=================

Every partition input comes from a top register at the west end of its pair, and every output goes to a top register at the east end of its pair.
Each such trip is between 6 um and 130 um long, so the longest trip at SS sets the setup shares and the shortest trip at FF sets the minimum delays.
The partition's ports are driven by ``BUFx4_ASAP7_75t_R``, the cell that the trips assume at the top, and its outputs are loaded with 25 fF, which is 130 um of wire at 0.173 fF/um and the top register's pin.
The load makes the partition's own output buffer see the long wire in its stand-alone run.

Trips
-----

The trip figures come from the boundary trip estimate, an OpenSTA run on a netlist of each trip.
It uses the platform's signal-wire RC (32.3 ohm and 0.173 fF per um, in 6.5 um segments), scan flip-flops ``SDFHx2`` at both ends and 5% derates.
Setup uses RVT at SS, the slowest flavour in use, and hold the fastest flavour at FF (SLVT, 25.9 ps against 29.7 ps for LVT).

.. list-table::
   :header-rows: 1

   * - Trip
     - Corner
     - Parts
     - Delay
   * - input, 130 um
     - SS
     - clock-to-Q 75.6, ``BUFx4`` 61.0, wire 45.5, slow edge at the partition's input cell 30.0
     - 213 ps
   * - input, 6 um
     - FF
     - clock-to-Q and wire
     - 25 ps
   * - output, 130 um
     - SS
     - wire 45.4, top register setup 68.4
     - 114 ps
   * - output, 6 um
     - FF
     - top register hold 2.5, less wire 0.2
     - 3 ps

The slow edge term is the extra delay of the partition's input buffer when the 130 um wire drives it (a 163 ps edge) rather than a buffer nearby.
The stand-alone run sees only the ``BUFx4`` edge, so the outside share carries it.

Clock offset
------------

The stand-alone run already times the partition's own registers against its own mean, with its own tree derated.
It cannot see three terms, which add to every port path in the worst placement:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - top port register against the top's mean
     - 30 ps
     - the sign-off clock check (5% or 30 ps)
   * - partition mean against the top's mean
     - 25 ps
     - the offset limit below (50 ps before the rebudget)
   * - OCV of the separate branches
     - 23 ps
     - 5% of 355 ps to a top register and 5% of 105 ps from the split to a partition pin
   * - total
     - 78 ps
     - 103 ps before the rebudget

The branch figures follow from the tree budget.
The trunk from the unit pin to the split at the middle of the spine is common to both sides and takes about 150 ps of the 255 ps to a partition pin, which leaves 105 ps outside the partition and 250 ps inside.
The top's registers are hung to match, 355 ps past the split.

The offset limit is a new rule on the top's tree.
The mean clock arrival at each partition's registers must lie within 25 ps of the mean arrival at the top's registers, at SS and at FF.
The first budget allowed 50 ps, and the rebudget tightened the limit to 25 ps from the offsets that the first flat run measured (see `Rebudget`_).
Skew across the partitions within 100 ps does not bound it, because all four partitions can sit late together.
With ``u_slice_ne`` 50 ps after the top's mean and ``u_slice_sw`` 50 ps before it, the skew limit is met and the offset is at its limit.
A spine midpoint register 30 ps early then drives a north-east input whose register is 30 ps late over 6 um, which is 110 ps of skew before OCV.
The flat clock script measures the offset with insertion and skew.

Budgets
-------

The budgets below are those after the one rebudget (see `Rebudget`_), with the first figures beside them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Value
     - First value
     - Share of 833 ps
   * - ``lk_*``, ``wr_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - input delay, max
     - 400
     - 330
     - 48%
   * - same
     - input delay, min
     - -35
     - -80
     -
   * - ``rs_*``, ``scan_out``
     - output delay, max
     - 365
     - 250
     - 44%
   * - same
     - output delay, min
     - -60
     - -110
     -

The first figures came from the trip estimate and the clock offset, as the needs 213 + 103 = 316, 25 - 103 = -78, 114 + 103 = 217 and -3 - 103 = -106 ps.
The first output share of 30% of the period covered the output trip but not the input trip, whose 130 um trip alone takes 26% before any clock offset, so the first input share was 40%.
The constraint set stops with an error if the input minimum delay or either output budget falls short of its need. The input setup share is left out of that check, since it is set below its need on purpose (Rebudget).

The first negative minimum delays kept the whole hold margin inside the partition.
A trial synthesis of the slice, timed in OpenSTA at FF with ideal clocks, showed -96 ps of hold slack at each input register and -29 ps at each output before repair.
The routed partition of run 09 then held 1,744 hold buffers, and at SS their delay took the setup time of the input and output paths, as the first flat run showed.

The same budgets serve ``shift``, where setup has 10 ns and hold is unchanged.

Clock source latency
--------------------

The partition's clock has a source latency of 255 ps, the top's budget from the unit pin to a partition clock pin.
With 250 ps inside, the insertion is 505 x 1.05 + 25 = 555 ps against the specification's 595 ps (*Roselite-FMU design plan*, section "Clock tree").
The source latency is common to every path of the partition and to the mean that the port budgets count from, so no slack depends on it.

Lane write data
===============

A write-data register in each lane group loads one edge before its lanes' write strobe and holds through the write, so it never changes at an edge where one of its lanes writes.
The hold check on ``wd_in`` of the twelve lane macros is therefore moved one edge earlier with a hold multicycle of 1, and only on those pins.
The assertion ``write_data_stable`` in the 64 x 256 RAM wrapper checks the order in every bench run.
In ``shift`` the lanes may write any data, because no test reads them and the clear after reset rewrites every row.
The top's selector and counter macros keep their hold checks.

Rebudget
========

The budgets are changed exactly once, after the first flat run at SS and FF with extracted parasitics of both levels.
The planned method was:

1. From the flat run, take for each instance the worst setup and hold slack of the paths into its input pins and out of its output pins.
2. Measure, over the four instances, the latest arrival at the input pins and the earliest, against each instance's own mean clock arrival, and likewise the required times at the output pins.
   Measure the offset of each partition's mean from the top's mean.
3. Replace the trip and offset figures of the constraint set by the measured worst ones, and set each budget to its new need with 10 ps of margin.
   Where the inside cannot give what a setup share takes from it, shorten the trip at the top instead.
4. Sign off the partition again, rerun the flat timing and take the same slack figures.

The rebudget was made from flat run 11 (Runs, run 11), on the routed top of run 10 and the routed partition of run 09.
For every functional pin of every instance, the flat timing script (``make flat-timing``) takes the earliest arrival at FF and the latest at SS at the first cell behind the pin, against that instance's mean clock arrival, and prints the worst of each instance.
The constraint set took its earliest input arrival from a first measurement against the flat clock script's means, which reads 2.3 ps earlier than the script's own.
The output needs follow from the output slack of the flat run and of the partition's own sign-off, since the partition's output paths are the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Where
     - First estimate
   * - latest input arrival, SS
     - 431.5 ps
     - ``wr_data`` into ``u_slice_nw``
     - 316 ps
   * - earliest input arrival, FF
     - -16 ps (-13.7 ps against the flat timing script's mean)
     - ``wr_en`` into ``u_slice_se``
     - -78 ps
   * - output time the top needs, SS
     - 346 ps
     - ``rs_matched`` of ``u_slice_se``
     - 217 ps
   * - earliest output arrival the top accepts, FF
     - 41 ps
     - ``rs_bitmap`` of ``u_slice_sw``
     - -106 ps
   * - partition mean against the top's mean
     - 17.0 ps at FF, 9.8 ps at SS
     - ``u_slice_sw``, ``u_slice_ne``
     - 50 ps

The measured figures include the real clock offsets.
Each need adds 8 ps of headroom, up to the offset limit of 25 ps that now holds for a rebuilt top tree, and the 10 ps margin.
This moves most of the hold margin that the first budget kept inside the partition to the top, where the flat run found it unused, and the partition's hold delay cells no longer cost the port paths their setup time.

The latest input arrival of 432 ps is longer than the inside can give after its hold delay, about 440 ps.
The input share is therefore set to 400 ps, and the top shortens its input trip by about 50 ps.
In run 10 the launching spine register was clocked 48 ps after the top's mean, outside the port register limit, and drove its long wire through a weak scan flip-flop.

The offset limit between each partition's mean and the top's mean fell from 50 ps to 25 ps, and the flat clock script holds it at SS and FF.

The functional port slack of each instance before and after, in ps, at SS for setup and FF for hold (``flat_timing.csv``, columns ``func_*``).
Both runs time the top of run 10, first with the partition of run 09 and then with the partition rebuilt on the new budgets (Runs, run 12):

.. list-table::
   :header-rows: 1

   * - Instance
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``u_slice_nw``
     - -48.0, +73.7
     - +131.8, +49.8
     - +308.3, +424.3
     - +57.9, +21.0
   * - ``u_slice_ne``
     - -58.0, +51.3
     - +154.6, +87.8
     - +48.5, +153.6
     - +60.8, +27.9
   * - ``u_slice_sw``
     - -48.7, +71.8
     - +129.9, +47.8
     - +316.1, +439.3
     - +56.7, +20.9
   * - ``u_slice_se``
     - -55.0, +54.3
     - +133.5, +69.9
     - +40.2, +145.3
     - +63.1, +30.8

The scan ports are counted apart, because in ``func`` their paths carry no data.
Before the rebudget the unit's ``scan_in`` ports entered the partitions straight from a unit port and missed setup by 123.7 to 364.8 ps.

Port slack at hand-over
=======================

The budgets above are those of the design handed over.
Its functional port slack is taken in the same way as the run-12 figures, by the flat timing script on the release build, and goes beside them below.
The build handed over (run 24) is given with run 23, the last build before the partition's clock tree change (``flat_timing.csv``, columns ``func_*``, SS for setup and FF for hold, in ps). The release 1.0 build, run 28, wrote a ``flat_timing.csv`` equal to run 24's, so the rows of run 24 stand for it.
Run 32 rebuilt the unit on the partition's characterized views with the same partition and the same constraint set; its rows are taken in the same way. Its build missed the flat clock insertion, so release 1.1 is not made, and its output hold is lower, most likely because the unit's hold repair now reads the partitions' outputs as flat timing does where the views of release 1.0's build read them 34 to 37 ps kinder; this was not traced path by path.

.. list-table::
   :header-rows: 1

   * - Instance
     - Build
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``u_slice_nw``
     - run 23
     - +96.0
     - +116.7
     - +460.8
     - +31.4
   * - ``u_slice_nw``
     - handed over (run 24)
     - +118.7
     - +91.5
     - +448.9
     - +36.0
   * - ``u_slice_nw``
     - run 32 (release 1.1 build)
     - +88.5
     - +108.1
     - +398.2
     - +16.8
   * - ``u_slice_ne``
     - run 23
     - +84.2
     - +97.4
     - +133.4
     - +59.3
   * - ``u_slice_ne``
     - handed over (run 24)
     - +64.2
     - +91.7
     - +108.0
     - +40.8
   * - ``u_slice_ne``
     - run 32 (release 1.1 build)
     - +123.0
     - +102.3
     - +42.4
     - +48.5
   * - ``u_slice_sw``
     - run 23
     - +102.4
     - +105.3
     - +467.0
     - +27.8
   * - ``u_slice_sw``
     - handed over (run 24)
     - +110.6
     - +93.9
     - +453.6
     - +33.2
   * - ``u_slice_sw``
     - run 32 (release 1.1 build)
     - +94.2
     - +110.3
     - +405.5
     - +15.1
   * - ``u_slice_se``
     - run 23
     - +86.7
     - +103.1
     - +138.4
     - +54.3
   * - ``u_slice_se``
     - handed over (run 24)
     - +63.8
     - +114.0
     - +109.1
     - +35.2
   * - ``u_slice_se``
     - run 32 (release 1.1 build)
     - +122.5
     - +105.0
     - +49.0
     - +46.8

Every port path of every instance meets at SS and FF in both builds. The design handed over has at least +63.8 ps of input setup and +33.2 ps of output hold. Against run 23 the east pair lost about 20 ps of input setup and 25 ps of output setup, which the flat paths show but which was not traced further; the budgets were not changed.
Every figure of run 23 is above its run-12 value except the east pair's output setup (+133.4 and +138.4 ps against +153.6 and +145.3 ps), whose paths end at the unit's combine registers. The unit was rebuilt several times after run 12, so its side of every port path differs.

Hand-off constraints
====================

``make handoff`` writes each level's constraint set as plain SDC, one file for each mode.
The mode's clocks, every number and the reference pin from which the port budgets count are written out, and ``scan_en`` is held as in sign-off, so the files need no environment variable and source no installed helper.
*Roselite-FMU integration*, section "Constraints", lists what they contain.
