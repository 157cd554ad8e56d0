=============
Design review
=============

The plan was reviewed against the requirements before design work began, and each finding was shown with a concrete failing case.
The first table restates those findings (R1 to R12) and the fix that *Roselite-FMU design plan* and *Roselite-FMU interface* now carry.
The second table holds four further cases found later by reading the plan.

The last column names the bench run (by its plusargs) or the flow run that covers each case.
Every bench run named here passes on the RTL (Runs, runs 04 and 05). Flow rows name the routed runs that cover them (Runs, runs 07 to 13).

Findings of the plan review
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Keys arrive exactly four cycles apart. The slice input register takes the next key while row 3 of the previous key is still compared, so every row 3 rule is judged against the wrong key. Sparse keys hide it.
     - Each lane group has a key register, loaded when row 0 is read and held for the four compare cycles.
     - ``+test=row3``, with keys four cycles apart and matching rules only in row 3 of each lane
   * - R2
     - high
     - A cleared selector entry names map 0. With a match-all rule in map 0, a key on a selector that was never set up leaves matched with that rule's bitmap and is counted as matched.
     - An enable bit in the selector entry. A disabled entry searches no map, returns pass-all OR collector and counts the key as collected.
     - ``+test=selector``, a key on an unset selector while map 0 holds a match-all rule
   * - R3
     - high
     - The macros have no bit mask. A selector entry written in 32-bit pieces either zeroes its other fields or, with a read-modify-write, is torn for tens of nanoseconds while keys use it. 64-bit counter writes have the same fault.
     - Selector entries and counters are loaded into the staging registers and written whole by one commit.
     - ``+test=selector``, rewriting an entry under a key stream on it, where every result must equal the old or the new entry's outcome
   * - R4
     - medium
     - Clearing 12 lanes of 64 rows through the one write port takes 768 cycles a slice, but keys were accepted from cycle 128 and read rows not yet cleared.
     - Every slice clears all its lanes in parallel on its own reset (64 cycles). Keys are accepted from edge 130, after the 128-cycle clear at the top.
     - ``+test=core_reset``, with keys during clearing and in the first cycle after it
   * - R5
     - high
     - A management reset in mid-transfer under a sustained stream, with a rule commit waiting. The core keeps the old access, and its late acknowledge ends the next transfer (a counter read) with meaningless data.
     - The core drops an access that it has not made when its synchronized request falls, and a buffered rule word stays. After its reset the front end waits for its synchronized acknowledge to read low (see further case 3).
     - ``+test=mgmt_reset``, a reset in mid-transfer under traffic, then an access in the first cycle after it
   * - R6
     - high
     - The core raises its acknowledge and ``rst_n`` falls one edge later. The acknowledge lasts 2.5 ns, less than a ``mgmt_clk`` period, so ``reg_ack`` pulses or not depending on clock phase.
     - The core's request synchronizer has no reset, and its acknowledge and read-data registers clear only while the synchronized request is low. The write's own outcome is settled in further case 4.
     - ``+test=core_reset_window``, a core reset at each cycle around an acknowledge over several clock phases
   * - R7
     - medium
     - Under a sustained stream at four cycles a rule commit waits without end, and every counter read waits behind it.
     - A one-entry rule-write buffer in the core. The commit is acknowledged at once, ``RULE_PENDING`` shows the waiting word, and a second commit waits only while the buffer is full.
     - ``+test=rule_buffer``, reading counters under a sustained stream with a rule write waiting
   * - R8
     - high
     - A chain stitched by location runs from a ``mgmt_clk`` flip-flop into a ``clk`` flip-flop and misses shift hold by about 150 ps. The crossing's false path, a crossing check that ignores scan paths and a shift simulation without delays all hide it. A flow SDC that holds ``scan_en`` at 1 also leaves gated registers untimed.
     - Chains never mix clock domains, and ``scan_en`` is left free in the flow's SDC.
     - Scan shift simulation through every chain, the floorplan and scan check (one domain per chain) and sign-off timing in ``shift``
   * - R9
     - high
     - Insertion was planned as 300 + 270 = 570 ps. With the 5% late derate that is 598.5 ps, and with the port's driving cell about 624 ps, over the 595 ps limit.
     - Budgets stated with derate and driver: at most 255 ps to a partition clock pin and 250 ps inside, 555 ps in all.
     - Flat insertion and skew measurement at SS after the first routed run (Runs, run 11): 594.9 ps against 595, trunk at most 219.7 ps against 255, skew across partitions 94.2 ps against 100
   * - R10
     - high
     - A two-cycle setup path with a hold multiplier of 1 leaves the hold check where it was. Each of the 2,724 ``wd_in`` pins of a slice still needs 2 to 5 hold buffers, which is 5,400 to 13,600 cells (26 to 65% over the slice estimate) in the congested pin band.
     - Write data never changes at an edge where its macro writes, so a hold-only exception moves the check one edge earlier. About 500 hold buffers a slice are budgeted for the address and enable pins.
     - Write-order assertion in the macro wrappers, exercised by rule writes between lookups in ``+test=write_order``. The first routed slice has 1,725 hold buffers, most of them on the port paths rather than the macro pins (Runs, run 07), and the slice of run 09 has 1,744.
   * - R11
     - high
     - Every boundary trip was taken as half the unit, while the floorplan gives 6 to 130 um. A hold budget from a long trip lets the partition pass alone and fail flat. From the midpoint register to a north-east pin 6 um away there are 45 ps of data delay against up to 60 ps of skew and 8 ps of uncertainty, about -23 ps.
     - Setup share from the longest trip, minimum delay from the shortest trip at FF, hold margin inside the partition. The worst setup and hold port slack of every instance is recorded before and after the one rebudget.
     - Flat timing at SS and FF with extracted parasitics, and the rebudget record. The first flat run (Runs, run 11) is the "before". With the scan ports counted apart (run 12) its functional inputs missed setup by 48 to 58 ps at SS, because the hold delay cells of the first budget spent their setup time. After the one rebudget (run 12) every functional port path of every instance meets at SS and FF in the same top, with at least +51.3 ps of input setup and +20.9 ps of output hold.
   * - R12
     - low
     - The plan gave one spare latency cycle in one place and three in another.
     - Three spare cycles, from 13 of 16.
     - Latency figure of ``+test=workload`` and of every run that sends keys, 13 cycles expected

Further cases
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - medium
     - Under a sustained stream a rule write stays in the rule-write buffer after its commit is acknowledged. A selector commit that follows can overtake it, so keys search a map that lacks the rule.
     - The order is specified as free. Software must read ``RULE_PENDING`` as 0 before it commits a selector that depends on the rule. The reference model and the bench test it.
     - ``+test=rule_buffer``
   * - 2
     - high
     - The port hold margin covered 60 ps of skew, but the clock plan allows about 110 ps between a top register and a partition register, because nothing bounded each partition's mean arrival against the top's mean.
     - A limit on that offset, and the OCV of the separate branches, in the first port hold budget (see *Partition constraint set*).
     - Flat clock script at SS and FF (``make clock-insertion``), which holds each partition's mean within the limit, and flat timing at both corners. Flat run 11 measured at most 17.0 ps of offset at FF and 9.8 ps at SS with at least 56.7 ps of output hold and 127.6 ps of input hold, and the rebudget then set the limit to 25 ps.
   * - 3
     - high
     - A one-cycle management reset comes just as the core raises an acknowledge. That acknowledge is still in the front end's synchronizer when the reset ends, so the synchronized acknowledge reads low, a new request is accepted, and the old acknowledge completes it. The bench showed a second window: the front end sees its own reset only two edges late, and the stale acknowledge completed the next transfer there.
     - After its reset, and after any taken transfer whose ``reg_req`` falls before ``reg_ack``, the front end accepts nothing for 4 ``mgmt_clk`` cycles, and then until its synchronized acknowledge reads low.
     - ``+test=mgmt_reset_ack``
   * - 4
     - medium
     - The outcome of a write that is pending when a core reset comes depends on clock phase. If the core made it just before the reset, initialization clears it although ``reg_ack`` follows.
     - Specified that such a write may be cleared even though ``reg_ack`` follows, and software repeats it. The reference model accepts both outcomes, and the bench tests both sides.
     - ``+test=core_reset_window``

Weaknesses found later
======================

These were found while building and testing the design. Each stays listed until a run removes it.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Status
     - Covered by
   * - A counter write waits until no increment is in progress, which under keys exactly four cycles apart never happens, so it waits for the first longer gap. The plan expected every register access to the counter table within a few cycles.
     - Fixed after the freeze (run 21). The write goes in the cycle after an increment's read, and an increment of the written row is added to the written word. The write word still never changes at an edge at which the macro writes.
     - ``+test=counters`` (writes under a stream, with the 12-cycle transfer bound)
   * - Under keys exactly four cycles apart a second rule commit waits for the buffer, and the whole register port waits with it.
     - As specified: software reads ``RULE_PENDING`` as 0 before a second commit.
     - ``+test=rule_buffer``
   * - A lookup in flight in one slice at a core reset can run on if that slice's lookup-age register loses its reset. No port shows it, because the top reads slice results only for its own keys, so a mutant of it survives.
     - Accepted, with that reasoning.
     - Mutant run 05
   * - The macro wrappers' write-order assertion has no reset to wait for, so in an RTL simulation from a random start it can fire before reset acts. The bench's RTL runs start from zero, but the top's gate-level runs keep the partitions as RTL and start them at random.
     - Open. Every gate-level run of the top fails on it in the first cycles (Runs, run 10). The fix is an RTL change to the wrapper after the freeze, with that run as its reason.
     - Top sign-off ``gatesim``
