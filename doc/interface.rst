======================
Roselite-FMU interface
======================

Roselite-FMU takes one packet key every four core cycles, looks it up in the filter map that its selector names, and returns the OR of the tool-port bitmaps of every matching rule.
This guide gives what you see at the ports of the unit (``fmu_top``) and of its partition (``rule_slice``), the register map and the table words, in enough detail to build a testbench or a driver from it.
Bit positions are little-endian: bit 0 is the least significant bit of a field, and a field written as [a:b] has its most significant bit at a.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.2 GHz (0.833 ns). Everything except the register port front end runs on it.
   * - ``mgmt_clk``
     - in
     - Management clock, 250 MHz (4.0 ns), asynchronous to ``clk``. Clocks the register port front end.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. Both clocks must run during reset.
   * - ``mgmt_rst_n``
     - in
     - Register port reset, active low, asynchronous at the pin.

Each reset is synchronized into its own domain by two flip-flops and then acts as a synchronous reset.
The core therefore enters reset at the second ``clk`` edge after ``rst_n`` falls and leaves it at the second edge after ``rst_n`` rises.
The same holds for the front end and ``mgmt_clk``.
Hold each reset low for at least one cycle of its clock.

Initialization
--------------

After a core reset the unit writes zero to every word of every table: all rule lanes of all four slices, the selector table and the counter table.
A zero rule word is invalid and a zero selector entry is disabled, so a freshly initialized unit returns an empty bitmap for every key and counts every key as collected.

Number the rising ``clk`` edges so that edge 0 is the first edge at which ``rst_n`` is sampled high.
Initialization ends after edge 129.
A key sampled at edge 130 or later is accepted (subject to the spacing rule below), and a key sampled at edges 2 to 129 is discarded and counted in ``DISCARD``.
A key sampled while the core is held in reset, which includes edges 0 and 1, is dropped and not counted.
No register transfer completes before initialization ends: a request made earlier waits and completes afterwards.

Key intake
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``key_valid``
     - 1
     - A key is offered at this edge. There is no back-pressure.
   * - ``key_data``
     - 116
     - The packet key, in the format below.
   * - ``key_sel``
     - 6
     - Map selector, an index into the selector table.
   * - ``key_desc``
     - 64
     - Packet descriptor. It is returned unchanged with the result.

The unit accepts one key every four cycles (300 Mkeys/s).
A key sampled at edge *t* is accepted when initialization has ended and no key was accepted at edges *t* - 1, *t* - 2 or *t* - 3.
A key that is not accepted is discarded: it gives no result and is not counted in the selector counters, and ``DISCARD`` counts it (except during reset, as above).
A discarded key does not delay the next key.

Key format
----------

.. list-table::
   :header-rows: 1

   * - Bits of ``key_data``
     - Field
   * - [115:84]
     - Source IPv4 address
   * - [83:52]
     - Destination IPv4 address
   * - [51:36]
     - Source port
   * - [35:20]
     - Destination port
   * - [19:12]
     - Protocol
   * - [11:0]
     - VLAN ID

Result output
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``res_valid``
     - 1
     - A result is presented in this cycle. The receiver cannot stall it.
   * - ``res_bitmap``
     - 64
     - Tool-port bitmap.
   * - ``res_matched``
     - 1
     - 1 when at least one rule of the map matched.
   * - ``res_desc``
     - 64
     - The key's descriptor.

Every accepted key gives exactly one result, and results leave in the order in which their keys were accepted.
``res_valid`` rises 13 cycles after the edge that sampled the key: a key sampled at edge *t* is presented in the cycle after edge *t* + 13.
The latency is the same for every key and every map.
While ``res_valid`` is low, ``res_bitmap``, ``res_matched`` and ``res_desc`` are 0.

Lookup semantics
----------------

A key is looked up with the selector entry that it reads at intake, one cycle after it is accepted (see When requests meet for a commit at that time).
If that entry is disabled, no rule is searched, ``res_matched`` is 0, ``res_bitmap`` is pass-all OR collector, and the key is counted as collected.
If it is enabled, every rule of the map that the entry names is compared with the key, and

* ``res_matched`` is 1 when any rule matched,
* ``res_bitmap`` is the OR of the bitmaps of all matching rules, OR pass-all, OR collector when no rule matched,
* the key is counted as matched when ``res_matched`` is 1, otherwise as collected.

A rule matches a key when all of the following hold:

* its valid bit is 1,
* the source address matches on the source prefix length, and the destination address on the destination prefix length: the top *L* bits of the key's address equal the top *L* bits of the rule's. A length of 0 matches every address, and a length above 32 counts as 32,
* source port low <= key source port <= source port high, and the same for the destination port (unsigned; a range with low > high never matches, low = high matches one port),
* protocol-any is 1 or the protocol equals the key's,
* VLAN-any is 1 or the VLAN ID equals the key's.

Ranges are compared directly, as in the range-matching cell of Kim et al., "A High-Speed Range-Matching TCAM for Storage-Efficient Packet Classification" (IEEE Trans. Circuits and Systems I, 2009), section III, so a rule never expands into prefix entries.

Maps and rule numbering
-----------------------

There are 16 maps of 192 rules.
Rule *n* (0 to 191) of map *m* is stored in slice *s* = *n* / 48, lane *l* = (*n* / 4) mod 12, row 4 *m* + (*n* mod 4) of that lane.
Slices are numbered 0 (``u_slice_nw``), 1 (``u_slice_ne``), 2 (``u_slice_sw``) and 3 (``u_slice_se``); a lane holds 64 rows.
Any rule may match; the order of rules has no effect on the result.

Register port
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request. Held high with the fields below until ``reg_ack``.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in, 16
     - Word address.
   * - ``reg_wdata``
     - in, 32
     - Write data.
   * - ``reg_ack``
     - out
     - High for one ``mgmt_clk`` cycle when the transfer completes.
   * - ``reg_rdata``
     - out, 32
     - Read data, valid while ``reg_ack`` is 1 and 0 at all other times. A write returns 0.

All register port signals are sampled and driven on rising edges of ``mgmt_clk``.
A transfer is a four-phase handshake.
You raise ``reg_req`` with the fields and hold them until ``reg_ack`` is seen high.
``reg_ack`` is high for exactly one cycle.
You then drop ``reg_req`` and keep it low for at least one cycle before the next transfer. The front end takes the next request once the core has dropped its acknowledge, a few cycles later.
Every address, mapped or not, completes; a read of an unmapped address returns 0 and a write to one has no effect.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``STATUS``
     - read
     - Bit 0 ``RULE_PENDING``: a committed rule word waits in the rule-write buffer. Other bits read 0. Writes have no effect.
   * - 0x0001
     - ``DISCARD``
     - read
     - Count of discarded keys, 32 bits, wrapping. Cleared by a core reset. A read counts every key discarded before ``reg_req`` rose and none after ``reg_ack``. Writes have no effect.
   * - 0x0010 to 0x0017
     - ``STAGE0`` to ``STAGE7``
     - read, write
     - Staging word: ``STAGE``\ *k* holds bits [32 *k* + 31 : 32 *k*] of a 256-bit table word. Not cleared by either reset.
   * - 0x2000 + 8 *sel* + *w*
     - ``SELECTOR``
     - read, write
     - Selector entry *sel* (0 to 63). A write to *w* = 0 commits staging bits [132:0] to the entry, whatever ``reg_wdata`` holds. A read returns bits [32 *w* + 31 : 32 *w*] of the entry (0 for *w* >= 5). Writes to *w* > 0 have no effect.
   * - 0x3000 + 2 *i*
     - ``COUNTER_LO``
     - read, write
     - Counter *i* = 2 *sel* + *kind* (*kind* 0 matched, 1 collected), 64 bits. A read returns bits [31:0] and captures bits [63:32] for the next ``COUNTER_HI`` read. A write commits staging bits [63:0] to the counter.
   * - 0x3000 + 2 *i* + 1
     - ``COUNTER_HI``
     - read
     - The high word captured by the last ``COUNTER_LO`` read, whichever counter it was, and 0 after a core reset. Writes have no effect.
   * - 0x4000 + 1024 *s* + 64 *l* + *r*
     - ``RULE``
     - write
     - Rule word of slice *s*, lane *l*, row *r*. A write commits staging bits [226:0], whatever ``reg_wdata`` holds. Reads return 0. Lanes 12 to 15 do not exist: a write to them is acknowledged at once, even while a word waits in the rule-write buffer, has no effect and does not set ``RULE_PENDING``.

Counters count keys, wrap at 2\ :sup:`64` and are cleared by a core reset.

Rule word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [226]
     - Valid
   * - [225:194]
     - Source address
   * - [193:188]
     - Source prefix length
   * - [187:156]
     - Destination address
   * - [155:150]
     - Destination prefix length
   * - [149:134]
     - Source port low
   * - [133:118]
     - Source port high
   * - [117:102]
     - Destination port low
   * - [101:86]
     - Destination port high
   * - [85:78]
     - Protocol
   * - [77]
     - Protocol-any
   * - [76:65]
     - VLAN ID
   * - [64]
     - VLAN-any
   * - [63:0]
     - Tool-port bitmap

Selector entry
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [132]
     - Enable
   * - [131:128]
     - Map number
   * - [127:64]
     - Collector bitmap
   * - [63:0]
     - Pass-all bitmap

A selector read of *w* = 4 therefore returns the enable bit in bit 4 and the map number in bits [3:0].

Writing tables
--------------

Every table word is written whole: load the staging registers, then write the word's commit address.
A rule commit is acknowledged as soon as the word is in the one-entry rule-write buffer, and ``RULE_PENDING`` is set until the word has been written to its lane.
The buffer writes a lane only in a cycle with no lookup: it sends the word when no key was accepted in the four cycles before, so two accepted keys at least five cycles apart let it through.
A second rule commit waits for the buffer to empty and then completes within 12 ``mgmt_clk`` cycles of the edge at which the buffer sends the first word. Other transfers never wait for it.
Counter reads, counter writes and selector accesses each wait at most four ``clk`` cycles for a free cycle of their table, under any key traffic, a sustained stream at exactly four cycles included.
Every transfer except a rule commit that waits for the buffer completes within 12 ``mgmt_clk`` cycles from raising ``reg_req`` to ``reg_ack`` when ``reg_req`` rises after initialization and at least 6 ``mgmt_clk`` cycles after the previous ``reg_ack``, the first transfer after a management reset included.
A counter write can fall between the read and the write of an increment of the same counter; the increment is then added to the written word (see When requests meet).

When requests meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A key and a rule write on one lane
     - Each key sees either the old or the new rule word, never a mix. Every key accepted after ``RULE_PENDING`` has been read as 0 following the commit sees the new word, and so does a key accepted at or after the edge at which the buffer sends the word. Keys accepted earlier may see either.
   * - A rule commit, then a selector commit that points to its map
     - The order is not kept. The selector commit can take effect while the rule word still waits in the buffer, so keys can search the map without that rule. Software must read ``RULE_PENDING`` as 0 before committing a selector that depends on the rule.
   * - A selector commit and keys on that selector
     - Each key uses either the old or the new entry, never a mix. Every key accepted after ``reg_ack`` of the commit uses the new entry.
   * - A counter write and increments of that counter
     - An increment is never lost inside the read-modify-write. Each increment falls wholly before the write (and is overwritten) or after it (and is added). Every key whose result left at least 8 ``clk`` cycles before the request was made is overwritten, and every key accepted after ``reg_ack`` of the write is added.
   * - A counter read during traffic
     - The 64-bit value is read in one access, so the two halves always belong together. It counts every key whose result left at least 8 ``clk`` cycles before the request was made, counted from the edge that drives its ``res_valid``, and none accepted after ``reg_ack``.
   * - Keys closer than four cycles
     - A key closer than four cycles to the last accepted key is discarded and counted in ``DISCARD``.
   * - A key during initialization
     - Discarded and counted in ``DISCARD``, as under Initialization.
   * - A transfer and a core reset
     - The front end holds the request through the reset. A transfer whose access the core had already made before the reset finishes with its data. One that the core had not made waits, and is made after initialization. ``reg_ack`` never rises while the core is in reset or initializing for a transfer that the core had not made. Because the two clocks are asynchronous, you cannot tell which of the two applies to a write that was pending when the reset came. Such a write may therefore be cleared by initialization even though ``reg_ack`` follows the reset, and software must repeat every table write that overlapped a core reset.
   * - A transfer and a management reset
     - You must drop ``reg_req`` while the management reset is asserted. The handshake ends without ``reg_ack``: a transfer whose ``reg_req`` falls before its ``reg_ack`` is abandoned, whatever the reset's length. A ``reg_ack`` that rises at the edge after which you drop ``reg_req`` completes the transfer. The core drops an access that it has not yet made, except that a rule word already in the rule-write buffer is still written. After the reset, or after a transfer that the front end had taken is abandoned, the front end accepts no request for 4 ``mgmt_clk`` cycles and then until the core has dropped its acknowledge, so an acknowledge from before the reset can never complete a new transfer. Tables, counters and ``DISCARD`` are kept.
   * - A core reset alone
     - Keys and results in flight are lost, and ``res_valid`` is 0 from the third ``clk`` edge after ``rst_n`` falls until the first result of a key accepted after initialization. A result presented before that edge is complete and correct. Every table and counter is cleared, and a rule word waiting in the rule-write buffer is lost. The staging registers and the front end are not affected.

Scan and test ports
===================

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Scan shift enable. Hold it at 0 in functional use.
   * - ``scan_in``
     - 11
     - Chain inputs. Chains 0 to 7 run through one top register each and then the slices (slice *s* has chains 2 *s* and 2 *s* + 1), chains 8 and 9 through the top's ``clk`` registers, chain 10 through the ``mgmt_clk`` registers.
   * - ``scan_out``
     - 11
     - Chain outputs. They read 0 in functional use.

Scan shift runs both clocks at 100 MHz with ``scan_en`` at 1.
The ASAP7 scan flip-flop has only an inverted output, so a chain inverts its data at each flip-flop.

Electrical environment
======================

Every input of the unit is driven by a ``BUFx4_ASAP7_75t_R``, clocks included, and every output drives 5 fF, as the neighbouring units present them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Key intake
     - ``clk``
     - 375 ps
     -
   * - Result output
     - ``clk``
     -
     - 417 ps
   * - Register port
     - ``mgmt_clk``
     - 1.6 ns
     - 1.6 ns

Partition ports
===============

``rule_slice`` is the partition that holds the rule lanes, 12 in this build.
Its ports are timed on ``clk`` alone, every input is sampled by a register inside the slice, and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``clk``
     - 1
     - Core clock.
   * - ``rst_n``
     - 1
     - Synchronous reset, active low, already synchronized by the top.
   * - ``lk_valid``
     - 1
     - Start a lookup of map ``lk_map`` with key ``lk_key``.
   * - ``lk_map``
     - 4
     - Map number.
   * - ``lk_key``
     - 116
     - Key, in the key format.
   * - ``wr_en``
     - 1
     - Write ``wr_data`` to row ``wr_row`` of lane ``wr_lane``.
   * - ``wr_lane``
     - 4
     - Lane, 0 to ``LANES`` - 1. Higher values write nothing.
   * - ``wr_row``
     - 6
     - Row.
   * - ``wr_data``
     - 227
     - Rule word, in the rule word format.
   * - ``rs_valid``
     - 1
     - The result of a lookup.
   * - ``rs_matched``
     - 1
     - At least one rule of the map matched.
   * - ``rs_bitmap``
     - 64
     - OR of the bitmaps of the matching rules.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - Scan, as at the unit.

The parameter ``LANES`` (default 12, legal 8 to 16) sets the number of lanes.
A lookup sampled at slice edge *n* gives ``rs_valid`` in the cycle after edge *n* + 7, for one cycle; ``rs_matched`` and ``rs_bitmap`` are 0 whenever ``rs_valid`` is 0.
Lookups must be at least four cycles apart.
Each lane reads rows 4 ``lk_map`` to 4 ``lk_map`` + 3 at edges *n* + 1 to *n* + 4.
A write sampled at edge *w* loads the write-data register at edge *w* + 1 and writes the lane at edge *w* + 2, so the write-data register never changes at an edge where its lane writes.
The top must keep ``wr_en`` low at every edge from *n* - 1 to *n* + 2 around each lookup, and at the edge after a write.
Number the slice's edges from the first one that samples ``rst_n`` high as edge 0. The slice then clears all 64 rows of every lane in parallel at edges 2 to 65, and must see no lookup or write before edge 66.
A lookup in flight when ``rst_n`` is sampled low gives its own result, in its own cycle, or none.
