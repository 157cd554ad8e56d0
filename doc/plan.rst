=========================
Roselite-FMU design plan
=========================

Roselite-FMU classifies the packet keys of one 200 Gb/s ingress pipe of the packet broker.
It takes one key every four cycles of the 1.2 GHz core clock, compares it with every rule of the filter map that the key's selector names, and returns the OR of the tool-port bitmaps of all matching rules.
The unit is built in ASAP7 as four copies of one hardened partition, ``rule_slice``, and a top level, ``fmu_top``, with about 96,000 cells and 50 SRAM macros.
What you see at the ports and in the registers is specified in *Roselite-FMU interface*.

Structure
=========

A key enters at the west end of the spine, where the top registers it and reads the key's selector entry from the selector table.
The entry gives the map number and the map's pass-all and collector bitmaps.
The key and map number travel along the spine to the four slices.
Each slice holds 12 rule lanes, and each lane holds four rules of every map, so a slice searches 48 rules of the map in four cycles.
Every slice returns a 64-bit OR of the bitmaps of its matching rules and a matched flag.
The combine at the east end ORs the four slice results with the pass-all bitmap, adds the collector bitmap when no rule matched, and drives the result bus.
The key is then counted in its selector's matched or collected counter.

A lane is one 64 x 256 SRAM of rule words and a compare engine.
The port ranges are stored as inclusive low and high bounds and compared directly, as in the range-matching cell of Kim et al., "A High-Speed Range-Matching TCAM for Storage-Efficient Packet Classification", section III, so a rule never expands into prefix entries.
The lanes of a slice feed an OR tree into one 64-bit accumulator.

The register port runs on the 250 MHz management clock, which is asynchronous to the core clock.
Its front end stages table words and crosses each request into the core, which carries out the access in a free slot.

.. list-table:: Levels and instances
   :header-rows: 1

   * - Instance
     - Module
     - Orientation
     - Position
   * - ``u_slice_nw``
     - ``rule_slice``
     - R0
     - north-west
   * - ``u_slice_ne``
     - ``rule_slice``
     - R0
     - north-east
   * - ``u_slice_sw``
     - ``rule_slice``
     - MX
     - south-west
   * - ``u_slice_se``
     - ``rule_slice``
     - MX
     - south-east
   * - (top)
     - ``fmu_top``
     -
     - spine and unit outline

One GDS serves all four slices.
The top instantiates them without a parameter override, so the default of every ``rule_slice`` parameter is the built value.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Clocks
   * - ``clk``
     - 0.833 ns
     - 25 ps
     - 8 ps
     - every register except the register port front end
   * - ``mgmt_clk``
     - 4.0 ns
     - 120 ps
     - 8 ps
     - the register port front end

The SDC clock names equal the port names at both levels.
There are two modes.
In ``func`` the clocks run at the periods above and ``scan_en`` is 0.
In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Size parameter
--------------

The main size parameter is ``LANES``, the number of rule lanes in a slice.
It is built at 12 and may be set from 8 to 16.
A map holds 16 x ``LANES`` rules (four rows in each lane of each of the four slices), the unit holds 4 x ``LANES`` + 2 macros, and the rule numbering of *Roselite-FMU interface*, section "Maps and rule numbering", uses 4 x ``LANES`` rules a slice and ``LANES`` lanes in place of 48 and 12.
Throughput does not depend on ``LANES``, and the pipeline below is planned at 12 lanes.
A build at another value needs a new partition outline in the flow's settings and goes through the whole flow again.

Every size in this plan is a first sizing from the estimates.
The sizes are corrected from the first synthesis, as described under `Size at first synthesis`_.

Pipeline and latency
====================

Rule *n* of map *m* sits in row 4 *m* + (*n* mod 4) of its lane, so each lane reads its four rows of the map in four consecutive cycles.
The compares of one row are registered beside the macro pins, the matching rules' bitmaps are ORed within each lane group of six lanes, and the accumulator takes the four rows in turn.

Latency is counted from the edge that samples ``key_valid`` (edge 0) to the edge that first drives ``res_valid``.
The specification allows at most 16 cycles.
The table gives the register that each edge loads.

.. list-table:: Pipeline by edge
   :header-rows: 1

   * - Edge
     - West pair (``u_slice_nw``, ``u_slice_sw``)
     - East pair (``u_slice_ne``, ``u_slice_se``)
   * - 0
     - key intake register
     - key intake register
   * - 1
     - selector macro samples ``key_sel``
     - selector macro samples ``key_sel``
   * - 2
     - map number registered at the west end
     - map number registered at the west end
   * - 3
     - slice input register
     - spine midpoint register
   * - 4
     - lane macros sample row 0, lane group key registers load
     - slice input register
   * - 5
     - row 0 field compares registered
     - lane macros sample row 0, lane group key registers load
   * - 6
     - rule match, masked bitmaps and lane group OR registered
     - row 0 field compares registered
   * - 7 to 10
     - accumulator takes rows 0 to 3
     - group OR at 7, accumulator takes rows 0 to 3 at 8 to 11
   * - 11
     - spine midpoint register
     - accumulator complete
   * - 12
     - combine register
     - combine register
   * - 13
     - output register drives ``res_valid``
     - output register drives ``res_valid``

.. list-table:: Latency derivation, in cycles
   :header-rows: 1

   * - Segment
     - West pair
     - East pair
   * - key sampled to map number registered
     - 2
     - 2
   * - map number to slice input register
     - 1
     - 2
   * - slice input register to accumulator complete
     - 7
     - 7
   * - accumulator to combine register
     - 2
     - 1
   * - combine to output register
     - 1
     - 1
   * - key to ``res_valid``
     - 13
     - 13

The west pair has the short key path and the long result path, and the east pair the reverse, so all four slices take 13 cycles and their results meet at the combine in the same cycle.
Three of the 16 cycles are spare.
They are kept for spine or compare registers that timing may call for.
A register added on one pair's path must also be added on the other's, to keep the slices in step.

The slice input register takes the next key while row 3 of the previous key is still being compared.
Each lane group therefore has its own key register, loaded when row 0 is read and held for the four compare cycles.

A key's descriptor, selector number and pass-all and collector bitmaps wait in a context buffer at the east end.
At most four keys are in flight (13 cycles at one key every four), so the buffer has four entries.
Every key therefore uses the selector entry that it read at intake, whatever is committed to the table meanwhile.

Throughput and write slots
--------------------------

The unit accepts one key every four cycles, 300 Mkeys/s against the 297.6 Mpps of 200 Gb/s at 64-byte frames.
The acceptance and discard rules are given in *Roselite-FMU interface*, section "Key intake".

The lanes are busy for four cycles after each key.
A rule word is written to its lane only in a cycle with no read, which needs a gap of more than four cycles between accepted keys.
A committed rule word waits in a one-entry rule-write buffer in the core, and the commit is acknowledged as soon as the word is in the buffer.
Other register transfers never wait behind a buffered rule word.
The selector table is read once per key and the counter table is read and written once per key, so a register access to either waits at most a few cycles.
An increment reads its counter at stage 12, takes the word at stage 13, loads the write word at stage 14 and writes at stage 15.
A counter write loads its word one edge before its write, and neither edge may meet an increment's load or write, so that the write word never changes at an edge at which the macro writes.
Under keys exactly four cycles apart the only such slot is the cycle after an increment's read, between that increment's read and its write.
When the write hits the row that the increment counts, the increment is added to the written word instead of the word it read, so that no increment is lost.

Formats
=======

The key format, the rule word and the selector entry, with their bit positions, are given in *Roselite-FMU interface*, sections "Key format", "Rule word" and "Selector entry".
The match rules are given in section "Lookup semantics" of that guide.
A rule word uses 227 of the 256 bits of its row, and a selector entry 133.

Memories
========

.. list-table::
   :header-rows: 1

   * - Role
     - Level
     - Macro
     - Wrapper
     - Words x bits
     - Count
   * - rule lane
     - ``rule_slice``
     - ``fakeram7_64x256``
     - ``ram_64x256``
     - 64 x 256
     - 12 a slice, 48 in all
   * - selector table
     - ``fmu_top``
     - ``fakeram7_64x256``
     - ``ram_64x256``
     - 64 x 256
     - 1
   * - counter table
     - ``fmu_top``
     - ``fakeram7_128x64``
     - ``ram_128x64``
     - 128 x 64
     - 1

Every macro sits behind its wrapper, and so do the clock gates (``clock_gate``) and synchronizers (``sync_2ff``).
The kit has no simulation model of either macro, so the project has its own.
The macros have no bit mask, so every table word is written whole.

Read during write
-----------------

The macro has a single port and makes at most one access at an enabled edge.
At a write edge it stores ``wd_in`` and leaves ``rd_out`` unchanged, so ``rd_out`` still holds the word of the last read.
At a read edge ``rd_out`` takes the addressed word after the edge and holds it until the next read.
A read of a row at any edge after a write to that row returns the new word.
The design never reads and writes one macro at the same edge, and the compare logic uses ``rd_out`` only in the cycle after a read.

Write data
----------

The write-data register of every macro is loaded one edge before the write and held through it, so it never changes at an edge where its macro writes.
This makes a hold-only exception on ``wd_in`` true, which moves the check one edge earlier and avoids up to five hold buffers on each of the 227 used write-data pins of every macro.
An assertion in each wrapper checks the order in every bench run.
The address, enable and write-enable pins keep their hold checks, which cost about 500 hold buffers a slice, because the macros need about 50 ps of hold on them at every corner.

Timing views
------------

The macros have only a typical timing view.
Sign-off derates it by 10%, and every figure that rests on it (macro paths, the slack of the partitions and the flat timing) is an estimate.
The power figures rest on 5 mW a macro and are estimates too.

Register port
=============

The register map, the handshake and the outcome of every pair of requests that can meet are given in *Roselite-FMU interface*, sections "Register port", "Register map", "Writing tables" and "When requests meet".

The front end on ``mgmt_clk`` holds the request fields in registers without reset and raises a request level.
The level crosses to ``clk`` through ``sync_2ff``, and the core samples the fields once it sees the synchronized level.
The core raises an acknowledge level that crosses back the same way, with the read data held stable while it is high.
A 256-bit table word is loaded into the eight staging registers and written by one commit.
Every crossing and every asynchronous input is constrained to one core period (0.833 ns) of delay.

Software ordering
-----------------

Software must keep these rules, which follow from the outcomes in *Roselite-FMU interface*, section "When requests meet":

* Read ``RULE_PENDING`` as 0 before you commit a selector entry that depends on a rule just written. The selector commit can otherwise take effect while the rule word still waits in the buffer.
* Repeat every table write that overlapped a core reset. Such a write can be cleared by initialization even though ``reg_ack`` follows it.
* Read ``COUNTER_HI`` right after the ``COUNTER_LO`` read of the same counter, with no other ``COUNTER_LO`` read between them.

Note that under a sustained stream at exactly four cycles the rule-write buffer does not drain.
A second rule commit then holds the register port until the keys leave a gap of more than four cycles.
Read ``RULE_PENDING`` as 0 before a second rule commit if counters must stay readable during such a stream.

Resets and initialization
=========================

Each reset is synchronized into its own domain by two flip-flops and then acts as a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset.
Both clocks must run during reset.
The top passes its synchronized core reset to each slice through one register per slice, so ``rule_slice.rst_n`` is a synchronous input.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Item
     - Core reset (``rst_n``)
     - Management reset (``mgmt_rst_n``)
   * - Reset
     - core pipeline, rule-write buffer, ``DISCARD``, then every table by initialization
     - front end handshake state
   * - Kept
     - staging registers, front end and its held request
     - tables, counters, ``DISCARD``, a rule word in the buffer
   * - Registers without reset
     - core request synchronizer, so the core keeps seeing a held request
     - front end request fields
   * - Handshake
     - acknowledge and read-data registers clear only while the synchronized request is low, so ``reg_ack`` never pulses from a core in reset and an acknowledged transfer still finishes
     - the core drops an access that it has not made when its synchronized request falls
   * - After release
     - keys accepted from edge 130, waiting transfers made after initialization
     - the front end accepts nothing for 4 ``mgmt_clk`` cycles and then until its synchronized acknowledge reads low

The four-cycle wait covers a very short management reset, which can end while an acknowledge that the core raised just before it saw the request fall is still in the front end's synchronizer.
The front end sees its own reset only through its synchronizer, two edges late, so it also abandons a taken transfer as soon as ``reg_req`` falls before ``reg_ack``, which the master does during the reset, and then runs the same wait.

After a core reset the hardware writes zero to every row of every memory.
A zero rule word is invalid and a zero selector entry is disabled, so a freshly initialized unit returns an empty bitmap for every key.
The edges below are numbered from the first ``clk`` edge that samples ``rst_n`` high, as in *Roselite-FMU interface*, section "Initialization".

.. list-table:: Initialization
   :header-rows: 1

   * - Edge
     - Event
   * - 0 and 1
     - reset synchronizer
   * - 2 to 129
     - top clears one row of each table a cycle, 64 selector rows and 128 counter rows (128 + 2 cycles in all)
   * - 3
     - slices sample their reset high through the per-slice registers (slice edge 0)
   * - 5 to 68
     - every slice clears all 64 rows of all its lanes in parallel (slice edges 2 to 65)
   * - 69
     - slices can take a lookup (slice edge 66)
   * - 130
     - first key accepted
   * - 133 and 134
     - first lookup reaches the west and east slices

A key sampled at edges 2 to 129 is discarded and counted, and no register transfer completes before edge 130.

Scan and clock gating
=====================

Every flip-flop is on a scan chain.
Chains never mix clock domains, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Chains
   * - ``rule_slice``
     - ``clk``
     - 2 in each slice, 8 in all
   * - ``fmu_top``
     - ``clk``
     - 2
   * - ``fmu_top``
     - ``mgmt_clk``
     - 1

That makes 11 unit scan ports in each direction, numbered as in *Roselite-FMU interface*, section "Scan and test ports".
The scan ports stand in the RTL at both levels with their outputs tied low, and the flow stitches the chains.
At the top, each partition chain enters through a register of its own in the RTL, ``scan_head``, which the flow makes the chain's first scan flop, so that a unit ``scan_in`` port's budget ends at a unit register.

No chain ends on the first stage of a synchronizer, so that stage never drives a scan output.
The flow's SDC leaves ``scan_en`` free, so shift paths get hold repair and the registers behind clock gates are timed in both states.
Sign-off holds ``scan_en`` by case analysis in each mode.
The ASAP7 scan flip-flop has only an inverted output, so each chain inverts its data at every flip-flop, and the scan shift simulation expects that.

Clock gates are instanced through the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, with its test enable on ``scan_en``, so every flip-flop is clocked during shift.

Floorplan
=========

The unit is a rectangle with a horizontal spine that holds the top logic and its two macros.
The two north slices are placed R0 with their pin edge at the bottom, and the two south slices are the same GDS in MX with their pin edge at the top, so every pin edge faces the spine.
The key bus and the register port enter on the west edge, and the result bus leaves on the east edge.

::

       west                                                  east
      +-----------------------------+ +-----------------------------+
      |         u_slice_nw  R0      | |         u_slice_ne  R0      |
      |  inputs      clk    outputs | |  inputs      clk    outputs |
      +-----------------------------+ +-----------------------------+
  key  intake   selector       midpoint        context  combine  counters  result
  reg  front end
      +-----------------------------+ +-----------------------------+
      |  inputs      clk    outputs | |  inputs      clk    outputs |
      |         u_slice_sw  MX      | |         u_slice_se  MX      |
      +-----------------------------+ +-----------------------------+

The selector macro sits near the west end of the spine after the intake registers, and the counter macro near the east end after the combine.
The midpoint registers sit at the centre, between the west and east pairs.
Every slice input comes from a top register at the west end of its pair (the west register for the west pair, the midpoint register for the east pair), and every output goes to a register at the east end of its pair.
With inputs in the west half of the pin edge and outputs in the east half, each such trip is between about 6 and 130 um long.

First sizing
------------

The first sizing is taken from the estimates of 21,000 cells a slice and 12,000 cells at the top.
Utilization is cells, taps and macros over the core area, as sign-off computes it.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - macros in a partition
     - 12 x 33.25 x 46.8 um
     - 18,672 um\ :sup:`2`
   * - cells in a partition
     - 21,000 cells
     - about 3,000 um\ :sup:`2`
   * - partition core at 52% starting utilization
     - 21,672 / 0.52
     - about 41,700 um\ :sup:`2`, for example 240 x 174 um
   * - spine height
     - 46.8 um selector macro plus rows
     - about 56 um
   * - unit width
     - 2 x 240 + 12 um channel
     - about 492 um
   * - unit height
     - 2 x 174 + 56 um
     - about 404 um

The plain channel between the west and east partitions is at most 12 um wide and holds no cells.
The partition outline is fixed at RTL freeze and then joins the sign-off limits.

Partition interior
------------------

The 12 lanes of a slice form two groups of six.
Each group is a 2 x 3 array of macros whose pin edges face a central logic channel, with the west column in MY and the east column in R0.
The 256 read-data pins of each macro sit in the lowest 12.3 um of its pin edge, so they lead straight into that lane's compare registers in the channel.
The lookup and write buses enter at the pin edge and climb each channel, and each group's OR result returns down its channel to the accumulator beside the pin edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - macro columns
     - 4 x 33.25 um
     - 133 um
   * - macro rows
     - 3 x 46.8 um
     - 140.4 um
   * - width left for the two central channels and halos
     - 240 - 133 um
     - 107 um
   * - band at the pin edge for port registers and the accumulator
     - 174 - 140.4 um
     - 33.6 um

Size at first synthesis
-----------------------

The first synthesis of each level, in the flow with scan-ready flops and the slow corner's libraries, gave the figures below (runs 01 to 03 of Runs).
The cell area of the slice came out at about 1,410 um\ :sup:`2`, half the estimate, and the macros dominate its area, so the outline at 52% starting utilization is close to the first sizing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Limit
     - First synthesis
     - Placed
   * - cells in ``rule_slice``
     - 21,000
     - 42,000
     - 9,184 (2,185 flops, 23 clock gates)
     - 15,636, of which 3,356 taps and end caps
   * - cells in ``fmu_top``
     - 12,000
     - 24,000
     - 7,128 (2,555 flops, 28 clock gates)
     - 12,038, of which 2,865 taps and end caps
   * - cells in the unit
     - 96,000
     -
     - 43,864
     - 74,582
   * - partition outline at 52%
     - 240 x 174 um
     -
     - 224.532 x 178.74 um (51.98%)
     -
   * - unit outline
     - 492 x 404 um
     -
     - 456.084 x 420.660 um, channel 7.02 um, spine 63.136 um
     -

``LANES`` stays at 12.
A lane (SRAM, compare registers and compare) came to about 600 cells, far below what the estimate assumed, so no legal lane count reaches 21,000 cells a slice: 16 lanes would give about 12,000 cells.
Sixteen lanes would also give 16 macros a slice, 66 in the unit against the 50 that the requirements state, and 256 rules a map against 192.
The plan's estimate of 96,000 cells is therefore corrected to about 75,000 after placement, before the clock trees and hold repair, which add more.
No logic is added to reach a size.

RTL freeze
----------

The RTL is frozen at commit adca9fd, after the first full pass through both levels.
The changes that the first pass called for are in, each with its reason in Runs: the register front end abandons a transfer whose request falls before its acknowledge (run 04), and the top's bench assertions wait for eight reset edges (run 07).
The counter-table write that waited for a gap between keys was left as built at the freeze and is changed later (below).

The outlines followed from the synthesized area at the freeze and are fixed from then on: the flow's settings give both, so that a change of synthesis settings or of the tool cannot move them, and the sign-off limits hold them as goals on the die area (40,133 and 191,857 um\ :sup:`2`).
The partition's sizing step only reports the starting utilization of the fixed outline, and the floorplan check fails outside 51% to 53%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Derivation
     - Size
   * - partition
     - scan-size cell area 1,568.6 um\ :sup:`2`, macros 18,673.2 um\ :sup:`2` and taps at 52.0% starting utilization, the width on the M5 to M7 pitch and the height on the row grid
     - 224.532 x 178.740 um
   * - unit
     - two partitions a row, a 7.02 um channel and a 63.136 um spine, with the mirrored pair on the M6 tracks
     - 456.084 x 420.660 um

A later RTL change needs a reason from a report, a review or a failing test, and goes through both levels again.

Changes after the freeze:

- ``fmu_top`` gains the eight partition chain heads, ``scan_head`` (run 15). Reason: sign-off of run 14 failed equivalence and the RTL check on the eight partition ``scan_in`` pins, which the flow had rewired to the nearest top flop; the RTL now carries that register. The partition's RTL is unchanged, so the partition was not rebuilt.
- The counter table takes a counter write between an increment's read and its write (run 21). Reason: *Roselite-FMU design review*, section "Weaknesses found later", where a counter write under keys exactly four cycles apart waited for the first longer gap and held the whole register port with it. The increment's write moves from stage 14 to stage 15 and its read word gets a register of its own (64 flops). The partition's RTL is unchanged.
- Each lane group's write-data register loads zero at every edge without a lane write from the slice's reset until the clear starts, not during the reset alone (run 34). Reason: a failing test, a one-cycle core reset at the edge after a rule write, which left that write's word in the register through the clear, so the clear wrote it into every row of every lane (*Roselite-FMU interface*, section "Initialization"). The top's result-timing assertions also wait until the slices' reset has acted, three edges after ``run`` was low, since they stopped a one- or two-cycle reset in the bench. Both levels were built again.

Pin plan and routing layers
===========================

Every slice pin is on the spine edge, with the inputs in the west half, the outputs in the east half and ``clk`` at the middle.
MX mirrors about the X axis, so the inputs stay west in all four instances.
The unit's pins are on the west and east ends of the spine.

.. list-table:: Pin counts
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Length
   * - slice, west half of the pin edge
     - ``lk_*`` 121, ``wr_*`` 238, ``rst_n``, ``scan_en``, ``scan_in`` 2
     - 363
     - 120 um
   * - slice, middle of the pin edge
     - ``clk``
     - 1
     -
   * - slice, east half of the pin edge
     - ``rs_*`` 66, ``scan_out`` 2
     - 68
     - 120 um
   * - unit, west end of the spine
     - key intake 187, register port 83, clocks 2, resets 2, ``scan_en``, ``scan_in`` 11
     - 286
     - 56 um
   * - unit, east end of the spine
     - result 130, ``scan_out`` 11
     - 141
     - 56 um

The slice's 363 inputs take about 0.33 um each on the vertical M5 tracks (0.048 um pitch), and the unit's 286 west pins about 0.2 um each on the horizontal M4 tracks.

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Layers
     - Note
   * - ``rule_slice``
     - M1 to M6
     - every third M6 track over the partition is left free, and its abstract shows those tracks free
   * - ``fmu_top``
     - M1 to M7
     - keeps off the reserved M6 tracks too
   * - power
     - M8 and M9 at the top
     - strapped down to the partitions' M6 straps, which are their power pins

The reserved M6 tracks carry the chip's packet bus, which crosses the unit from east to west.
Note that the macros block M1 to M4, so every route over a macro uses M5 and M6, with a third of M6 gone.
The macro pin edges are the congestion to watch.

Clock tree
==========

The unit clock enters on the west edge at the spine.
A trunk runs to the centre of the spine and splits to the four partition clock pins, and the top's own registers are hung from it to match.
Insertion and skew are taken at SS, with the 5% late derate and the port's driving cell included.

.. list-table:: Insertion budget
   :header-rows: 1

   * - Segment
     - Budget
   * - unit pin to partition clock pin (about 400 um of BUFx12 trunk on M5)
     - 255 ps
   * - partition clock pin to register
     - 250 ps
   * - with 5% late derate, 505 x 1.05
     - 530 ps
   * - port driving cell
     - 25 ps
   * - insertion
     - 555 ps
   * - specification limit
     - 595 ps
   * - margin
     - 40 ps

Skew across the four partitions must stay within 100 ps.
Since it is taken between any sink of one partition and any sink of another, each partition's own span, from its earliest sink to its latest register, bounds it from below.
The SRAMs are clocked ahead of the registers, which covers their address hold time, and in the partition each SRAM's lead over the register mean is held to at most 35 ps at SS on the tree's estimates (run 17), since SRAMs that led by up to 63 ps set the partition's span to 107 ps in run 16.
Registers on port paths sit within 30 ps of their level's mean arrival, where sign-off's own bound at ASAP7 is 5% of the period (41.65 ps); the port hold budgets count on the 30 ps. In the unit the ECO round on the routed database holds them there by threshold swaps on the late leaves' buffers (run 19).
In addition, each partition's mean arrival is held within a limit of the top's mean arrival, because the two tree branches are separate and their offset adds to the port hold skew.
That limit and the OCV of the separate branches enter the first port hold budget, with the figures in *Partition constraint set*.
The flat clock script measures insertion, skew and that offset once the trees are built.

``mgmt_clk`` drives only the register port front end at the west end and has a small tree of its own.

Power grid and IR drop
======================

The static IR-drop limit of 2.5% per rail is shared between the levels, because a partition's drop adds to the top's.

.. list-table::
   :header-rows: 1

   * - Level
     - IR-drop budget
     - Macro power
   * - ``fmu_top``
     - 1.5%
     - 2 x 5 mW
   * - ``rule_slice``
     - 1.0%
     - 12 x 5 mW

The cell power comes from the activity of the workload bench run.

Cell types
==========

SLVT cells may make up at most 32% of the cells of each level.
LVT is unrestricted.
The project's own script counts the share on each routed level.

Partition constraint set
========================

One set of partition constraints is written once and serves all four placements, so every port budget is taken from the worst placement.
For setup, the longest top-side trip (about 130 um at SS) sets the outside share, about 30% of the period as a first figure.
For hold, the shortest trip (about 6 um at FF) sets the minimum outside delay, and the hold margin is kept inside the partition.
The partition's clock source latency comes from the top's tree budget.
The unit's own port budgets and electrical environment are given in *Roselite-FMU interface*, section "Electrical environment".

After the first flat run at SS and FF with extracted parasitics, the budgets are changed exactly once.
The worst setup and hold port slack of each instance is recorded before and after.
The budgets, the clock latency figures and the rebudget record are in *Partition constraint set*.

Every timing exception has a written reason in its constraint file.
This plan calls for two: the hold-only exception on the macro write-data pins described under `Write data`_, and the one-period delay limit on the crossings.

Checks outside sign-off
=======================

``signoff`` judges each level.
The project's own scripts measure what it does not:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
   * - flat setup and hold across both levels at SS and FF
     - flat timing
   * - insertion, skew across partitions, partition offset from the top
     - flat clock
   * - starting utilization, channel widths, pin sides, macro orientation, M6 track reservation, routing layers, one domain per chain
     - floorplan and scan check
   * - SLVT share
     - cell type count
   * - every chain shifts with the expected inversion
     - scan shift simulation
   * - no control output unknown after reset
     - four-state Icarus simulation

The bench prints the throughput of the workload run and the largest latency of every run that sends keys.
The top's limits hold them to at most 4 cycles a key and at most 16 cycles, against the 4 and 13 planned here.
