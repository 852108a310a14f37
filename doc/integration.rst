================================
kitale-are integration notes
================================

The engine is hardened in two levels. ``are_lane`` is built once and placed
four times (``u_lane0`` to ``u_lane3``), ``are_tracker`` once (``u_tracker``),
and ``are_top`` joins them with its logic in the strips and channels.
These notes give what the levels agree on: the partition ports and their
cycles, the port budgets, the pin orders, the clock latencies, the assumed
bump map and the views handed over. The top's ports and registers are
given in *kitale-are interface*, and the floorplan in *kitale-are
specification*, section 11.


1. Partition ports
==================

Each partition input goes straight into a flop, or into a macro's address
pins, and each output comes straight from a flop. No path crosses a
partition without a register. ``rst_n`` of each partition is a synchronous,
active-low reset driven by its own register in the top. The cycle column
places each port in the cycle table of *kitale-are specification*, section
4.1, with cycle 0 the transfer at the top's pins. "Level" marks a port that is
held, not tied to a cycle.

1.1 are_lane
------------

The lane's ports are listed below. No parameter is overridden at
instantiation, and ``ADDERS`` keeps its default of 8.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 58

   * - Port
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - level
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - level
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - shift
     - chains, ``scan_out`` tied to 0 in the RTL until stitched
   * - ``in_valid``
     - in
     - 1
     - 2
     - beat or pseudo-beat
   * - ``in_addr``
     - in
     - 7
     - 2
     - sum row ``{slot, beat}``
   * - ``in_data``
     - in
     - 128
     - 2
     - 8 BF16 elements, zero for pseudo-beats
   * - ``dec_accum``
     - in
     - 1
     - 4
     - add the beat that entered two cycles earlier into its sum and write
       the sum back
   * - ``dec_first``
     - in
     - 1
     - 4
     - with ``dec_accum``, add to +0 instead of the stored or in-flight sum
   * - ``dec_emit``
     - in
     - 1
     - 4
     - push a result, the new sum with ``dec_accum`` and the stored sum
       without it (replay), rounded to BF16
   * - ``res_take``
     - in
     - 1
     - level
     - from the egress, registered in the lane. While the registered value is
       1, the queue head moves to the output flops.
   * - ``res_valid``
     - out
     - 1
     - 7 or later
     - one cycle per result leaving the queue
   * - ``res_data``
     - out
     - 128
     - 7 or later
     - 8 BF16 sums

The result queue holds 8 entries. A result pushed at the end of cycle 6 into
an empty queue, while the registered ``res_take`` is 1, goes straight to the
output flops and is on the ports in cycle 7.

1.2 are_tracker
---------------

The tracker's ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 11 51

   * - Port
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     -
     - as for the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - shift
     - as for the lane
   * - ``in_valid``
     - in
     - 1
     - 2
     - beat or pseudo-beat
   * - ``in_kind``
     - in
     - 2
     - 2
     - 0 contribution, 1 replay pseudo-beat, 2 scan pseudo-beat
   * - ``in_malformed``
     - in
     - 1
     - 2
     - reserved header bits not zero
   * - ``in_slot``, ``in_beat``, ``in_child``, ``in_seq``, ``in_epoch``
     - in
     - 5, 2, 5, 10, 4
     - 2
     - header fields
   * - ``dec_accum``, ``dec_first``, ``dec_emit``
     - out
     - 1 each
     - 4
     - decision to all four lanes
   * - ``nores``
     - out
     - 1
     - 4
     - pulse, the beat or pseudo-beat will produce no result and returns its
       entry
   * - ``hdr_valid``, ``hdr_data``
     - out
     - 1, 48
     - 7 or later
     - header queue head in ``res_hdr`` format, in lockstep with the lanes
   * - ``res_take``
     - in
     - 1
     - level
     - the same signal as the lanes get, in the same cycle
   * - ``pb_valid``
     - out
     - 1
     - any
     - pulse, asks for four pseudo-beats (beats 0 to 3) of ``pb_slot``
   * - ``pb_kind``, ``pb_slot``
     - out
     - 2, 5
     - with ``pb_valid``
     - kind as ``in_kind``, and slot
   * - ``pb_done``
     - in
     - 1
     - any
     - pulse, the four pseudo-beats have been injected. One request is
       outstanding at most.
   * - ``msg_valid``, ``msg_data``
     - out
     - 1, 32
     - 3 after an ack
     - credit or resend request in ``cmsg_data`` format
   * - ``msg_credit_free``, ``msg_resend_free``
     - in
     - 1 each
     - any
     - pulse, one entry of that queue has left at the pins. The tracker
       starts with 8 of each.
   * - ``hold_complete``
     - in
     - 1
     - level
     - ``res_ready`` low or fewer than four free result entries
   * - ``hold_open``
     - in
     - 1
     - level
     - the ingress holds ``ctb_ready`` low for lack of result entries
   * - ``ack_valid``, ``ack_data``
     - in
     - 1, 32
     - 1
     - acknowledgement from the east strip's pin register
   * - ``cfg_valid``
     - in
     - 1
     - level
     - the configuration has been loaded since the core reset
   * - ``cfg_child_mask``, ``cfg_timeout``, ``cfg_replay_limit``,
       ``cfg_epoch``
     - in
     - 32, 24, 3, 4
     - level
     - held between loads
   * - ``cmd_valid``
     - in
     - 1
     - any
     - pulse, a command from the core side of the register path
   * - ``cmd_kind``
     - in
     - 2
     - with ``cmd_valid``
     - 0 read, 1 release the FAILED slots in ``cmd_mask``, 2 clear the
       counters
   * - ``cmd_addr``
     - in
     - 5
     - with ``cmd_valid``
     - read index, 0 ``STATE_LO``, 1 ``STATE_HI``, 2 ``FAILED``, and 16 + n
       for counter n (0 ``ACCEPTED`` to 11 ``TIMEOUTS`` in register order)
   * - ``cmd_mask``
     - in
     - 32
     - with ``cmd_valid``
     - slots to release
   * - ``cmd_done``, ``cmd_rdata``
     - out
     - 1, 32
     - any
     - pulse when the command is done, and read data held until the next
       command

The configuration registers are read from the values that the top holds for
``cfg_*``, and the tracker does not serve them.


2. Partition port budgets
=========================

The budgets give the outside 60% of the func period on each partition input
and output, which leaves 470 ps inside. Because each port meets a flop right
behind it, the inside needs only the wire to that flop with its setup, or the
flop's clock-to-output with the wire to the pin. The outside takes the top's
repeaters and the register in the other level. The delays are counted from
the mean clock arrival at the partition's registers, and are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Mode
     - Input delay, max
     - Input delay, min
     - Output delay, max
     - Output delay, min
   * - ``func``
     - 706 ps
     - 0 ps
     - 706 ps
     - -30 ps
   * - ``shift``
     - 5.0 ns
     - 0 ps
     - 5.0 ns
     - -30 ps

The budgets hold for all ports of both partitions except ``clk``, and shift
gives half of its 10 ns period to each side. The min delays stand for hold
against the top's registers. A top register launches no earlier than the
partition's mean clock arrival, because its clock-to-output covers the 30 ps
of skew between levels, and a top register may capture up to 30 ps after
that arrival. The partition's own run repairs hold with a margin of 20 ps on
top of these. The lane's ``in_addr`` and the tracker's ``in_slot`` and
``in_beat`` drive macro address pins, which need 50 ps of hold, and that
check is part of the partition's own run.

The implementation flow times the func clock with ``scan_en`` left free, so
that shift paths get hold repair too. ``scan_en`` switches only for shift, so
it is given five func periods for setup (a multicycle of 5, with 4 for hold).

The flat run over both levels times the real arrivals. A hold miss at a
partition port found there is fixed with delay cells in the top's strips and
channels, and the partitions' views stay as signed off. The registers on port
paths are kept close to the mean clock arrival of their level, as the
sign-off's port-skew check requires.


2.1 Budgets as met
------------------

The table gives, for run R30, the slack that each partition keeps inside
its budgets (``make port-slack`` on its final netlist and sign-off's
parasitics, under its own constraints in func mode) and the slack of the
same ports in the flat timing of all levels (``make check-flat-timing
CHECK_FROM=signoff``, worst of the four lanes for the lane), which counts
the real arrivals on both sides instead of the budgets. Setup is read at
SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 22 36

   * - Partition
     - Ports
     - Check
     - Inside its budget
     - Flat, across the levels
   * - ``are_lane``
     - inputs
     - setup
     - 12.0 ps (``in_addr[1]``)
     - 102.8 ps (``u_lane2``, into a register file's read enable)
   * - ``are_lane``
     - inputs
     - hold
     - 16.9 ps (a scan input)
     - 54.3 ps (``u_lane2``, a scan input)
   * - ``are_lane``
     - outputs
     - setup
     - 101.3 ps (``res_data[6]``)
     - 558.5 ps (``u_lane2``, ``scan_out``)
   * - ``are_lane``
     - outputs
     - hold
     - 8.8 ps (``scan_out[1]``)
     - 14.4 ps (``u_lane2`` into the egress output register ``u_egress.out_word``)
   * - ``are_tracker``
     - inputs
     - setup
     - 3.5 ps (``in_slot[2]``, a register file's address)
     - 408.7 ps (into a register file's read address)
   * - ``are_tracker``
     - inputs
     - hold
     - 12.2 ps (a scan input)
     - 35.1 ps (a scan input)
   * - ``are_tracker``
     - outputs
     - setup
     - 139.8 ps (``dec_accum``)
     - 215.8 ps (into a credit-queue clock gate's enable in ``u_cmsg``)
   * - ``are_tracker``
     - outputs
     - hold
     - 21.2 ps (``hdr_data[1]``)
     - 10.7 ps (into a resend-queue entry of ``u_cmsg``)

Inside its budgets each partition keeps 3.5 to 21.2 ps at its tightest
ports, as its own run repairs only to its margins. Across the levels every
port path has at least 10.7 ps of hold and 102.8 ps of setup: the top's
side keeps the rest of each budget.


3. Pin orders
=============

3.1 Top, west and east edges
----------------------------

Bus ranges in these tables are written low bit first, in the order in which
the pins are placed. The west and east edges carry 596 pins each, spread
evenly over the 198.18 um edge at a pitch of 0.333 um and alternating between
M4 and M6. Each edge has a data group for the north row of lanes, a middle
group facing the channel between the rows, and a data group for the south
row. The data pins of the two lanes of a row are interleaved in bit order,
bit ``i`` of one lane next to bit ``i`` of the other. The lanes' own data pins
are ordered by connectivity (section 3.3), so a top data pin lies level with
its lane's row but not with that lane's pin of the same bit, and the
registers of the strips take up the difference. The west edge is ordered as
below, from north to south.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Group
     - y (um)
     - Pins, north to south
   * - north data
     - 198.2 to 113.1
     - for ``i`` from 127 down to 0, ``ctb_data[i]`` then
       ``ctb_data[128+i]`` (``u_lane0``, ``u_lane1``)
   * - middle
     - 113.1 to 85.1
     - ``ctb_valid``, ``ctb_ready``, ``ctb_hdr[0]`` to ``ctb_hdr[47]``,
       ``cmsg_valid``, ``cmsg_ready``, ``cmsg_data[0]`` to ``cmsg_data[31]``
   * - south data
     - 85.1 to 0
     - for ``i`` from 0 up to 127, ``ctb_data[256+i]`` then
       ``ctb_data[384+i]`` (``u_lane2``, ``u_lane3``)

The east edge follows the same pattern, as below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Group
     - y (um)
     - Pins, north to south
   * - north data
     - 198.2 to 113.1
     - for ``i`` from 127 down to 0, ``res_data[i]`` then
       ``res_data[128+i]``
   * - middle
     - 113.1 to 85.1
     - ``res_valid``, ``res_ready``, ``res_hdr[0]`` to ``res_hdr[47]``,
       ``ack_valid``, ``ack_ready``, ``ack_data[0]`` to ``ack_data[31]``
   * - south data
     - 85.1 to 0
     - for ``i`` from 0 up to 127, ``res_data[256+i]`` then
       ``res_data[384+i]``

3.2 Top, north edge
-------------------

The north edge carries 136 pins on M5 and M7. Each lane's scan pins stand
above its column, and the other pins above the tracker column with ``clk`` at
the middle of the edge (x = 197.4 um). Each group is spread evenly over its
stretch of the edge. The order from west to east is given
below. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Group
     - x (um)
     - Pins, west to east
   * - west lanes
     - 20.0 to 152.5
     - ``scan_in[0:3]``, ``scan_out[0:3]``, ``scan_in[8:11]``,
       ``scan_out[8:11]``
   * - middle, west of ``clk``
     - 164.5 to 196.9
     - ``scan_in[16:23]``, ``scan_out[16:23]``, ``psel``, ``penable``,
       ``pwrite``, ``paddr[0:11]``, ``pwdata[0:31]``
   * - middle
     - 197.4
     - ``clk``
   * - middle, east of ``clk``
     - 197.9 to 230.4
     - ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``prdata[0:31]``,
       ``pready``, ``pslverr``, ``scan_in[24]``, ``scan_out[24]``
   * - east lanes
     - 242.4 to 374.8
     - ``scan_in[4:7]``, ``scan_out[4:7]``, ``scan_in[12:15]``,
       ``scan_out[12:15]``

3.3 are_lane
------------

The partition flows give each port an edge and, where needed, a stretch of it,
and the pin placer orders the pins within that stretch by connectivity, not
by bit order. The lane's pins are given below in the lane's frame (R0), with
its outer edge, which holds the macros, to the south and its inner edge to
the north. In the north row (MX) the same placement appears mirrored. The
south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Edge
     - Layer
     - Stretch allowed, as placed
     - Pins
   * - west
     - M4
     - whole edge, y 19.8 to 84.2
     - ``in_valid``, ``in_addr``, ``in_data`` (136 pins)
   * - east
     - M4
     - whole edge, y 36.8 to 63.9
     - ``res_valid``, ``res_data`` (129 pins)
   * - north
     - M5
     - 0.40 to 0.60 of the edge (x 53.0 to 79.5), x 53.0 to 79.4
     - ``dec_accum``, ``dec_first``, ``dec_emit``, ``res_take``, ``clk``,
       ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (15 pins)

3.4 are_tracker
---------------

The tracker's pins are given below in the tracker's frame (R0), as placed
in run R30 (``doc/pins/are_tracker.pins``). Its west pins
lie on the edge above its two macros, level with the channel between the lane
rows once the tracker is placed. The decision to the lanes leaves from the
middle of the north edge, the same hop to the lanes on either side. The south
edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Edge
     - Layer
     - Stretch allowed, as placed
     - Pins
   * - west
     - M4
     - y 57.7 to 89.1 (above the context macro), y 57.7 to 66.7
     - ``in_valid``, ``in_kind``, ``in_malformed``, ``in_slot``, ``in_beat``,
       ``in_child``, ``in_seq``, ``in_epoch``, ``pb_*``, ``nores``,
       ``hold_open``, ``msg_*`` (76 pins)
   * - east
     - M4
     - whole edge, y 3.1 to 83.0
     - ``res_take``, ``hdr_valid``, ``hdr_data``, ``hold_complete``,
       ``ack_valid``, ``ack_data`` (84 pins)
   * - north, west part
     - M5
     - 0.02 to 0.38 of the edge (x 1.3 to 25.0), x 10.0 to 25.0
     - ``cfg_*`` (64 pins)
   * - north, middle
     - M5
     - 0.40 to 0.60 of the edge (x 26.4 to 39.5), x 26.4 to 39.5
     - ``dec_accum``, ``dec_first``, ``dec_emit``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out`` (14 pins)
   * - north, east part
     - M5
     - 0.62 to 0.98 of the edge (x 40.8 to 64.6), x 40.9 to 48.1
     - ``cmd_*`` (73 pins)


4. Clock latencies
==================

The planned latencies of ``clk`` at SS are given below with those of run R30,
from the project's flat clock report on the final netlists and sign-off's
parasitics of every level (``make check-clocks CHECK_FROM=signoff``, excerpt
in ``runs/reports/flat_clocks.txt``) and from each partition's own sign-off
(its mean arrival from its ``clk`` pin). Each partition's Liberty views
carry the insertion delay of its routed tree, and the top's tree is balanced
against them. The chip's tree must balance the engine's ``clk`` port
against the latency of the last row.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Path
     - Planned
     - Measured, SS (R30)
   * - top ``clk`` pin to each partition's ``clk`` pin
     - about 300 ps
     - lanes 225.7 to 227.7 ps, tracker 302.4 ps (flat mean of the
       partition's flops less its own mean)
   * - lane ``clk`` pin to its flops
     - about 250 ps
     - 278.7 ps mean, 93.3 ps spread
   * - lane ``clk`` pin to its register files
     - 0 to 20 ps before its flops
     - 12.8 to 22.8 ps after the mean of its flops
   * - tracker ``clk`` pin to its flops
     - about 250 ps
     - 233.3 ps mean, 46.3 ps spread
   * - tracker ``clk`` pin to its register files
     - 0 to 20 ps before its flops
     - 36.8 to 38.2 ps after the mean of its flops
   * - top ``clk`` pin to the top's flops
     - about 550 ps
     - 535.0 ps mean (514.9 to 565.3 ps)
   * - engine ``clk`` port to any core sink, latest
     - at most 595 ps
     - 574.3 ps (SS), 447.8 ps (TT), 376.6 ps (FF)
   * - skew over all 18,739 core sinks, flat
     - at most 100 ps
     - 95.2 ps (SS), 89.0 ps (TT), 85.5 ps (FF)

The register files are clocked after the mean of their partition's flops,
not before it as planned; the partitions' own sign-off passes hold into and
out of them. Their insertion delays rest on their typical-only views
(section 10). ``pclk`` reaches only ``are_apb`` and the APB side of the
handshakes, and has no latency target; sign-off reads its latency at
181.5 ps at SS on the top.


5. Bump map for static IR
=========================

The IR run of the top needs feed points from the chip. Until the chip's map
is known, the engine assumes VDD and VSS bumps in a checkerboard of 50 um
pitch, centred on the die. The grid script derives the map from the outline
and prints the feed points that the sign-off configuration lists. The rule
is given below for a die of width ``W`` and height ``H``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule, and value for the 394.794 x 198.18 um die
   * - columns, rows
     - floor(W / 50) + 1 and floor(H / 50) + 1, which gives 8 x 4 bumps
   * - bump ``(i, j)``
     - x = (W - 50 (columns - 1)) / 2 + 50i, y = (H - 50 (rows - 1)) / 2 +
       50j, which gives x = 22.40 + 50i and y = 24.09 + 50j
   * - net
     - VDD when ``i + j`` is even and VSS when it is odd, 16 of each
   * - feed point
     - on M9 at the bump's y, on the VDD strap 1.5 um west of the bump or the
       VSS strap 1.5 um east of it

The top's M8 and M9 meshes have a VDD and a VSS strap of 2 um, 1 um apart,
every 6.25 um (an eighth of the bump pitch), so each bump has a strap of its
net beside it on M9, and each bump row runs between a VDD and a VSS strap on
M8. A partition's IR run is fed at its M5 supply pins, as the sign-off
does for a hardened block, and its drop adds to the top's drop at those pins.

Of the 3% per rail, each partition may drop 0.6% and the top 2.4%
(*kitale-are specification*, section 13). The partitions measured 0.341%
(lane, run R15) and 0.42% (tracker, run R11) at the TT corner with 1.5 mW per
macro; the top's share is what is left after 0.6%. The partitions' M5 straps
are 0.312 um wide from run R20 on, because the top's drop peaks in them; the
tracker then dropped 0.36% (run R20). In run R30 the lane dropped 0.355%,
the tracker 0.476% and the top 2.20% at its worse rail.


6. Hand-off views
=================

The Makefile builds the views below from the routed databases of each level.
The partitions' views are what the top is built and timed against, and the
top's views are what the chip takes.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - View
     - Levels
     - Notes
   * - GDS
     - lane, tracker, top
     - the top's GDS includes the partitions
   * - LEF
     - lane, tracker, top
     - abstract with pins, obstructions and the M5 (partitions) or M9 (top)
       supply pins
   * - Liberty
     - lane, tracker, top
     - SS, TT and FF, each written in a separate session from an SDC
       without a driving cell on the clock, with the routed clock latency
   * - netlist
     - lane, tracker, top
     - final Verilog after routing
   * - SPEF
     - lane, tracker, top
     - extracted parasitics, one set for ASAP7
   * - SDC
     - lane, tracker, top
     - ``func`` and ``shift`` modes, with the budgets above for partitions and
       those of *kitale-are interface*, section 1, for the top
   * - clock report
     - flat
     - insertion delay per partition and per macro, skew over all sinks
   * - pin orders and budgets
     - all
     - sections 2 and 3 of these notes


7. Hand-off build
=================

``make handoff`` writes the views of section 6 for each level into
``build/handoff/LEVEL`` (``HANDOFF_BUILD`` moves the folder), and ``make -j 2
handoff`` runs two sessions side by side. The views are made from the routed
results that the own checks read, which are the lane and the top after their
ECO stage and the tracker after its stream-out (``RESULTS_are_lane``,
``RESULTS_are_tracker`` and ``RESULTS_are_top``). A missing result stops the
target with its name. Each file is made again only when a file it is made
from changes, and every openroad session runs with two threads.

The files of the lane are listed below. The tracker's and the top's are named
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - File
     - Made from
     - How
   * - ``are_lane.gds``
     - ``6_final.gds``
     - copy. The top's GDS contains the partitions' GDS.
   * - ``are_lane.odb``
     - ``6_final.odb``
     - copy
   * - ``are_lane.v``
     - ``6_final.v``
     - copy of the final netlist, without physical-only cells
   * - ``are_lane.spef``
     - ``6_final.spef``
     - copy of the flow's OpenRCX extraction with the kit's rule file
       (``rcx_patterns.rules``). ASAP7 has one set of extraction rules and
       no corner-specific RC, so the one SPEF serves SS, TT and FF. The top's
       SPEF holds its own nets only.
   * - ``are_lane.SS.lib``, ``are_lane.TT.lib``, ``are_lane.FF.lib``
     - ``6_final.odb``, ``6_final.spef``, ``constraints/are_lane.sdc``
     - ``write_timing_model``, one openroad session for each corner
       (``scripts/handoff_views.tcl``, which runs
       ``flow/are_top/partition_views.tcl``). The SDC is read without the
       driving cell on the clock ports, the clocks are propagated and the
       source latency is 0. The top's sessions read the partitions' Liberty of
       the same corner as cells.
   * - ``are_lane.lef``
     - as the SS Liberty
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session
   * - ``are_lane.func.sdc``, ``are_lane.shift.sdc``
     - ``6_final.odb``, ``6_final.spef``, ``constraints/are_lane.sdc``
     - the project's SDC read in that mode on the routed layout with all three
       corners loaded, and written by ``write_sdc``
       (``scripts/handoff_sdc.tcl``). Every port delay names the register
       clock pin nearest the mean clock arrival at every corner as its
       reference pin.
   * - ``are_lane.pins``
     - ``6_final.odb``
     - ``scripts/pin_order.tcl``, one line for each signal port with its
       direction, edge, layer and the centre of its pin shape in um.
       ``make pin-orders`` copies the three files into ``doc/pins``.

``make check-pin-orders`` holds the partitions' pin orders to the top. Every
pin of each partition instance in the top's database must lie within 1 nm
of where the partition's own pin order puts it, once moved and turned as the
instance is placed. ``make check-pin-orders-fails`` moves one lane pin by
2 nm, and the check must then fail at each of the four lanes.


8. Power of the sustained workload
==================================

Sign-off's power check of each level (run R30, TT corner, activity of the
level's bench run of the sustained workload at 850 MHz) gives the figures
below. The register files have a typical view only and count at the 1.5 mW
each that the sign-off configuration gives them, so every figure here is an
estimate, and the IR drops of section 5 rest on the same currents.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 14 14 12

   * - Level
     - Total
     - Register files
     - Cells, internal
     - Cells, switching
     - Cells, leakage
   * - ``are_lane`` (each of four)
     - 38.4 mW
     - 6.0 mW
     - 25.9 mW
     - 5.9 mW
     - 0.62 mW
   * - ``are_tracker``
     - 17.3 mW
     - 3.0 mW
     - 12.8 mW
     - 1.2 mW
     - 0.29 mW
   * - ``are_top``, own cells
     - 8.8 mW
     - none
     - 5.8 mW
     - 3.0 mW
     - 0.03 mW
   * - whole engine
     - 179.9 mW
     - 27.0 mW
     -
     -
     -

The whole engine's figure is the top's sign-off total, which counts the
partitions at their own runs' figures (4 x 38.4 + 17.3 mW) with the top's
own cells. The 1.5 mW of each register file is the figure of *kitale-are
specification*, section 13; clock power is part of the cells' internal and
switching columns.


9. Scan chains and resets
=========================

The 25 chains and their ports are those of *kitale-are specification*,
section 10.3. ``scan_en`` high selects shift on every chain; chains 0 to 23
shift on ``clk`` and chain 24 on ``pclk``, at 100 MHz. The lengths below were
counted by the scan shift check on the final netlists of run R30
(``make check-scan``), which shifts a pattern through every chain. A chain
marked inverting passes an odd number of the scan flops' inverting outputs
(``SDFHx1`` has only ``QN``), so the tester reads its pattern inverted.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 32

   * - Chains
     - Clock
     - Flops in
     - Length
     - Inverting
   * - 0 to 15
     - ``clk``
     - ``u_lane0`` to ``u_lane3``, four chains each
     - 718, 719, 719, 719 in each lane
     - the three chains of 719 in each lane
   * - 16 to 19
     - ``clk``
     - ``u_tracker``
     - 690 each
     - none
   * - 20 to 23
     - ``clk``
     - top core logic
     - 1,110, 1,111, 1,111, 1,111
     - 21, 22 and 23
   * - 24
     - ``pclk``
     - ``are_apb``
     - 202
     - none

``rst_n`` (core) and ``presetn`` (APB) are asynchronous at the pins and
synchronized inside; both clocks must run during either reset. Their pulse
widths and the effect of each at the ports are given in *kitale-are
interface*, section 8. A reset of one domain alone is allowed:

* ``rst_n`` alone clears the core and loses what is in flight; delivery
  across it is at most once, and ``EPOCH`` advances.
* ``presetn`` alone leaves the streaming ports running. The APB copies of
  the configuration, the ``EPOCH`` shadow among them, return to their reset
  values, and the core loads them at its next reset. Software must write the
  configuration again after ``presetn`` and before the next ``rst_n``
  (*kitale-are interface*, section 7).


10. Figures that rest on typical-only register-file views
=========================================================

The 18 register files (``fakeregfile_128x64`` in the lanes,
``fakeregfile_32x46`` in the tracker) have one Liberty view, at the typical
corner. Sign-off and the flow use it at every corner, with a derate of 10 %
both ways on its cell delays. The figures below rest on that view and are
estimates until the chip's memories are characterized at each corner:

* slack of every path into or out of a register file, at SS and FF, in the
  partitions' and the flat runs;
* the clock insertion delay of the register files' clock pins and their
  advance on the flops (section 4);
* power of every level (section 8) and, through it, the static IR drops
  (section 5).


11. Size
========

The requirements estimated about 125,000 placed cells. Run R30 placed
and routed 263,024 cells: 54,167 in each of the four lanes,
23,816 in the tracker and 22,540 in the top (R25: 20,904 in the top; from
R26 on about 1,540 repeaters at the top, which the slew limit on its long
nets needs). The difference is
in the lanes: each carries eight FP32 adders (about 4,700 cells each), which
a rate of one 512-bit beat per cycle needs, and the lanes came out at 1.66
times their estimate at first synthesis (*kitale-are specification*,
section 16).
