=======================================================
Run 39: unit fanout limit, port registers after the ECO
=======================================================

Run 39 mends the two faults of run 38's unit: its sign-off failed electrical on one net's slew, and its port registers lay 39.0 ps before the mean at SS, over run 37's 34.9 ps.
The causes were found on run 38's databases (section Causes), a trial unit was built on run 38's partition views (section Trial), and run 39 is ``make signoff`` from an empty build folder on one commit (section Build).
It is not a release build.

Causes
======

One net of 165 loads
--------------------

``place4894`` (``BUFx24``), which the placement stage's design repair put in, drove 165 pins of ``net4893`` from the OR of the partitions' match flags (``_06399_``).
Counted on run 38's unit at global route, no other signal net drove more than 100 loads (``net6099``, 100; then 97, 95 and 92).
Global route's repair, which aims at 80% of the Liberty slew limit, read no slew violation on it, and after routing 35 of its pins at SS and 86 at FF lay over 0.32 ns in sign-off; the flow's own session on the final database with the routed SPEF counted the same 86 at FF.
The net is also the unit's worst setup path: before run 38's ECO round the path to ``u_combine.combined_bitmap[51]`` read -42.7 ps at SS through ``_06399_`` and ``place4894``.

The unit flow now sets a fanout limit of 100 (``TOP_MAX_FANOUT``) in the design repair after detailed placement, which splits that net.
The stage reports count the signal nets over it from the database.

Port registers 39.0 ps before the mean
--------------------------------------

An OpenROAD session that reads sign-off's SS libraries, run 38's final database, its SPEF and the unit's constraint set, as sign-off's timing session does, read the mean at 511.42 ps and ``u_intake.intake_key[51]`` at 472.44 ps, 39.0 ps before it (sign-off's SS SPEF of that database and the flow's ``6_final.spef`` differ only in the date of their header).
A session set up as the unit's ECO round (both corners, the flow's final SDC and SPEF) on the final database read the same 511.42 and 472.44 ps.
So the two sessions agree; the ECO round read 19.1 ps at its port step, and a later step moved the registers.
That step is the setup swaps: with nothing left to swap on the enable path of the key intake's clock gate (``u_intake.u_key_gate.u_icg/ENA``, -1.4 ps), the round took the gate itself to SLVT, which clocks every ``u_intake`` key register about 20 ps earlier.

The ECO round now slows the branches of early port registers again after the setup swaps, with the same step and rules as before them (RVT twins on the gate's own repeaters, then on the leaf buffers, each swap undone if it moves the mean with the registers or brings a port register late past the tolerance).
On run 38's routed database before its round (6_final_pre_eco.odb), the round with that step on 8cdb151 gave:

.. code-block:: text

   ECO: path to u_intake.u_key_gate.u_icg/ENA at -1.4 ps, 1 cells swapped to SLVT: u_intake.u_key_gate.u_icg
   ECO early ports after the setup swaps after clk_balance_31 to RVT: earliest 30.6 ps before the mean, latest 9.4 ps after it
   ECO early ports after the setup swaps after clk_balance_14 to RVT: earliest 25.6 ps before the mean, latest 9.2 ps after it
   ECO early ports after the setup swaps: 2 cells swapped to RVT, port registers from 25.6 ps before to 9.2 ps after the mean against 29 ps
   ECO after: WC setup worst slack 22.4 ps (scan_en held at 0), BC hold worst slack 10.6 ps, 26 cells swapped

The partition's hold buffers
----------------------------

Run 38's partition holds 2,649 hold buffers.
Each was followed forward, through further hold buffers and ``BUFx2`` cells, to the pins it feeds on run 38's final database:

.. list-table:: Run 38's partition hold buffers by the pins they feed
   :header-rows: 1

   * - Pins fed
     - Hold buffers
   * - scan inputs (``SI``) alone
     - 1,633
   * - scan inputs and other pins
     - 64
   * - ``D`` of the ``u_input`` registers, behind the partition's input ports
     - 846
   * - ``D`` of other registers
     - 23
   * - other logic
     - 81
   * - SRAM pins
     - 2

Two thirds serve scan shift, where each register's scan input takes the neighbour's output directly, and a third serve the input registers, whose hold at FF counts from the input budget's minimum of -35 ps in the specification's port limits.
Why a build takes more or fewer (2,165 in run 32, 2,310 on run 37's tree routed with M6 open, 2,649 in run 38) was not examined per endpoint.

Trial
=====

On 8cdb151, with the fanout limit also set in the repair after the tree and at global route, the unit was built in a trial folder on run 38's partition views (8 threads, then the final stage and the ECO round on 4 threads).
The design repair after placement found one fanout violation and inserted two buffers in one net.
Global route read -6.4 ps of setup (run 38: -32.8), detailed route -11.5 ps before the ECO round (run 38: -42.7), and the flow's session on the final database with the routed SPEF counted no slew violation at SS or FF.
The final stage's figures session then crashed in OpenSTA's fanout check (signal 11 in ``CheckFanouts``): the limit set after the tree and at global route had gone into the stage SDCs, which are written after those sessions, and the final stage's session read it with the routed SPEF.
With the limit set only in the placement repair, whose session writes no constraints, and the stage reports counting nets over it from the database (854cd7f), the same session ran on the trial's final database with the limit taken out of its SDC.
The trial's ECO round ended at +30.4 ps of setup at SS and +8.2 ps of hold at FF, with the port registers from 25.4 ps before to 12.7 ps after the mean; no sign-off was run on the trial.
Timing repair after the tree takes out no buffer whose removal would give a net more loads than its own default limit (as OpenROAD's source has it; not probed further), so the split should stand without the limit in those sessions, and in run 39 (below) it did: no net over 100 loads at global route or after routing.

Build
=====

Run 39 is ``make signoff`` in a clean clone of 854cd7f with an empty build folder, begun at 10:44 and ended at 13:42 (10,675 s).
A first start at 09:31 on 8cdb151 was stopped at 10:43 in the unit's global route, once the trial had shown the final stage's crash, and its folder was emptied.

Partition
---------

The partition's inputs are run 38's but for a comment in the global-route script, and its stages gave the same database: its DEF is byte for byte run 38's (detailed route 1,807 s, the final stage 278 s), with 15,928 cells (taps and fill aside), 2,649 hold buffers, and the final stage's round as in run 38 (the latest register's clock path to LVT, 62.0 to 39.0 ps after the mean; three launching registers to RVT).
Its sign-off in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS rule_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +24.2 ps at SS and hold +1.5 ps at FF, run 38's figures.

Unit
----

The design repair after detailed placement found one fanout violation and inserted two buffers in one net (``_06399_``'s, which had driven 165 pins).
Global route ended without overflow, with -6.4 ps of setup outside the partition scan paths (run 38: -32.8) and no net over 100 loads; detailed route ended with 0 violations.
The unit's ECO round:

.. code-block:: text

   ECO before: WC setup worst slack -11.5 ps (scan_en held at 0)
   ECO trunk: 3 tree cells swapped to SLVT
   ECO FF offset: 1 register tree cells swapped to RVT, latest partition mean 15.6 ps after the unit's at FF against 18.0
   ECO ports: 0 buffers swapped to SLVT, port registers from 18.9 ps before to 15.1 ps after the mean against 29 ps
   ECO: path to u_combine.combined_bitmap[22]$_DFF_P_/D at -2.3 ps, 5 cells swapped to SLVT: _06399_ place4894 _06821_ _06822_ _06826_
   ECO: path to u_intake.u_key_gate.u_icg/ENA at 11.2 ps, 1 cells swapped to SLVT: u_intake.u_key_gate.u_icg
   ECO early ports after the setup swaps after clk_balance_31 to RVT: earliest 30.5 ps before the mean, latest 11.0 ps after it
   ECO early ports after the setup swaps after clk_balance_14 to RVT: earliest 25.4 ps before the mean, latest 12.7 ps after it
   ECO early ports after the setup swaps: 2 cells swapped to RVT, port registers from 25.4 ps before to 12.7 ps after the mean against 29 ps
   ECO input hold: 0 cells swapped to RVT, input hold at FF 15.9 ps, at SS 45.3 ps with scan_en free, against 5 ps
   ECO after: WC setup worst slack 30.4 ps (scan_en held at 0), BC hold worst slack 8.2 ps, 9 cells swapped

The unit's final figures: 14,640 cells without taps and fill, 2,858 hold buffers, no slew or capacitance violation against the Liberty limits in the flow's session, no net over 100 loads.
The unit's sign-off in ``make signoff`` failed on two checks, both on files that this run's own result had made stale:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 51 s
           fail pending/slew/func/SS: nothing fails under the pending row fmu_top:electrical:slew/func/SS: remove the row
           (and the same for slew/func/TT, slew/func/FF and the three shift rows)
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.030361, recorded as 0.011092 (within 0.0167)
   SIGNOFF FAIL fmu_top (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

No pin is over the slew limit at any corner; the six rows of run 38 were taken out of ``signoff/pending``, and the setup and hold slack recorded from this run (``signoff run signoff/fmu_top.toml --only slack --record``, 9308259).
Every other check passed: setup +30.4 ps at SS (``u_intake.stage[15]`` to the counter SRAM's ``addr_in[1]``), hold +8.2 ps at FF (``u_spine.west_bitmap[59]`` to ``slice_rst_n[0]/SI``) and +27.0 ps at SS, port registers 25.4 ps before the mean at SS (``u_intake.intake_key[51]``, bound 41.65) and 12.7 ps after it at FF (``u_intake.intake_desc[11]``), clock skew 50.1 ps, static IR drop 0.852%, DRC and LVS clean.

On 9308259, which takes the six slew rows out of ``signoff/pending`` and records run 39's setup and hold slack, the unit's sign-off on the same databases (``signoff run signoff/fmu_top.toml -j 8``, own ``--out``) passed:

.. code-block:: text

   SIGNOFF PASS fmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` was not run again from an empty folder on 9308259; its build inputs are those of 854cd7f.

The project's checks
--------------------

Four-state, scan shift on both levels, ``check-vt`` (unit SLVT 511 of 78,298 cells, 0.65%; the top 3.49% of its 14,634) and ``check-vt-bad`` passed.
Flat timing meets every path at SS and FF in ``func`` and ``shift``: least setup +30.36 ps at SS (``u_intake.stage[15]`` to the counter SRAM's ``addr_in[1]``, in the top), +40.11 ps inside the partitions; least hold +4.30 ps at FF inside ``u_slice_ne`` and ``u_slice_se`` (``u_input.in_key[54]`` to ``u_group1.key_q[54]``), +8.21 ps in the top; every port path of every instance met (least input setup +50.52 ps, ``u_slice_nw``; output setup +61.16 ps, ``u_slice_se``; input hold +108.09 ps and output hold +26.14 ps, ``u_slice_nw``).

Clock insertion at SS:

.. code-block:: text

   | insertion, clk to the latest register (u_slice_se/u_group1.wd_q[203]$_DFF_P_/CLK) | 603.5 | 595 | MISS |
   | skew across partitions | 81.1 | 100 | PASS |
   | trunk to u_slice_nw/clk | 213.3 | 255 | PASS |
   | trunk to u_slice_ne/clk | 209.9 | 255 | PASS |
   | trunk to u_slice_sw/clk | 213.6 | 255 | PASS |
   | trunk to u_slice_se/clk | 210.3 | 255 | PASS |
   | offset of u_slice_nw mean from the top's | 5.7 | 25 | PASS |
   | offset of u_slice_ne mean from the top's | 9.3 | 25 | PASS |
   | offset of u_slice_sw mean from the top's | 6.1 | 25 | PASS |
   | offset of u_slice_se mean from the top's | 9.8 | 25 | PASS |

At FF the offsets read 0.4 to 22.1 ps against 25.
The insertion misses by 8.5 ps at the same partition register as in run 38 (the partition is run 38's), in ``u_slice_se`` this time; it stands in ``signoff/pending`` with its figure.
``check-flat-bad`` and ``check-own-bad`` saw every bad input fail.
``make signoff`` ended with two failed steps:

.. code-block:: text

   == signoff: these steps failed:
     signoff run signoff/fmu_top.toml -j 8 --out build/signoff/fmu_top
     make --no-print-directory clock-insertion

Hand-off
--------

``make handoff`` on run 39's databases (on 9308259) built and checked every view in 1,130 s, and wrote a manifest of 70 files.
The partition model lies within the bounds in 64 of 64 rows (4.2 ps more pessimistic to 1.8 ps kinder than flat timing), and the unit model in 24 of 28 (7.7 ps more pessimistic to 2.8 ps kinder; 4 rows without a path on either side); the interface guide holds both tables and the hand-off SDCs' reference pins.
``make handoff-bad`` saw every bad case fail for its own reason.
