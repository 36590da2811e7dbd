=========================
Tutuila-TMS specification
=========================

1. Design
=========

Tutuila-TMS is the time-ordered message scheduler of the co-emulation host
chip. The host transaction hub sends it 256-bit messages, each stamped with the
design cycle at which its emulator transactor must see it. The block stores the
messages, releases them in timestamp order as soon as no older message can
still arrive, and publishes the design time up to which the emulator may run.
It is one flat level, ``tms``, built in ASAP7 for 800 MHz at SS, 0.63 V and
100 C.

The parameter ``CHANNELS`` sets the number of channels. It was planned at 32,
and any value from 24 to 40 is accepted without a change in throughput. The
block is built with 24 channels, the value nearest the size estimate
(section 15). Channel
``c`` belongs to group ``c % 4``, and group ``g`` owns payload bank ``g`` and
heap ``g``.

A data message takes the following path through the block.

#. Ingress registers the message, checks its header and reserves a heap node in
   its group.
#. The payload is written to a free slot of the group's payload bank, and an
   entry holding the key, the slot and the channel is queued for the group's
   heap.
#. The heap sorts the entries of its group and offers its oldest entry as head.
#. The merge tree compares the four heads and sends the oldest one that is
   eligible.
#. Egress reads the slot from the bank and presents the message on the output
   bus with its header unchanged.

The horizon unit and the design-time counter decide which heads are eligible.
A time-advance message is never delivered. It only moves its channel's horizon,
so that a quiet channel does not hold back the others.

The heap layout follows the sorter of "Sorting of STS-XYTER2 data for
microslice building for CBM experiment" (section 3, Sorting). There, too, a
binary heap completes one operation every second cycle and keeps its upper
levels apart from the memory blocks that hold its lower levels. The paper also
shortens the sort key to part of the timestamp. This block keeps the low 24
bits and compares them in serial-number order. Four heaps merged by a stage
that selects the oldest head follow section 5 (Merging of sorted data) of the
same paper, and the time-advance message takes the place of the dummy hits of
its section 7 (Time update). The division of the work among parallel pipelines
whose results are merged again under backpressure follows "Split and Merge
Functions for Supporting Multiple Processing Pipelines in Mercury BLASTN"
(sections Architecture and Operation). That merge alternates between its
inputs by count, whereas the merge tree here selects by time.

2. Messages
===========

Both buses carry the same 256-bit message. Its low 64 bits are the header,
with the 48-bit ``time``, the 6-bit ``channel`` and the 2-bit ``kind`` (0 data,
1 time advance), and the upper 192 bits are an opaque payload. The header is
carried to the output unchanged. The Tutuila-TMS interface, section 2, gives
the bit layout.

A data message is stored and delivered. A time-advance message is neither
stored nor delivered. Each accepted message of either kind sets its channel's
horizon to ``time + lookahead[c]`` if that is larger, and a horizon never
decreases. A legal message has a time of at least its channel's horizon.
Because the lookahead is at least 1, the times of one channel strictly
increase, and equal times occur only between channels. Their order is free.

Data whose time is not above the design time ``D`` is late. It is still
delivered as soon as possible. Its heap key, and the time it counts with in
``Q`` and ``P`` (section 8), is ``D + 1``, while its header keeps the original
time. The other rule breaks, their status counters and whether the message is
dropped are given in the Tutuila-TMS interface, section 7.

3. Ports
========

The ports are summarized in the following table. The Tutuila-TMS interface
gives each port with its timing and handshake.

==================  ==============================================  ==============  =====
Interface           Ports                                           Clock           Edge
==================  ==============================================  ==============  =====
Message in          ``msg_in_valid``, ``msg_in_ready``,             ``core_clk``    north
                    ``msg_in_data[255:0]``
Message out         ``msg_out_valid``, ``msg_out_ready``,           ``core_clk``    north
                    ``msg_out_data[255:0]``
Design time         ``dtime_valid``, ``dtime_value[47:0]``          ``core_clk``    north
AHB-Lite slave      ``ahb_hsel``, ``ahb_haddr[11:0]``,              ``fabric_clk``  west
                    ``ahb_htrans[1:0]``, ``ahb_hwrite``,
                    ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
                    ``ahb_hready``, ``ahb_hreadyout``,
                    ``ahb_hrdata[31:0]``, ``ahb_hresp``
Clocks and resets   ``core_clk``, ``core_rst_n``, ``fabric_clk``,   n/a             west
                    ``fabric_rst_n``
Scan                ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,  both            west
                    ``scan_out[15:0]``
==================  ==============================================  ==============  =====

All message and design-time outputs are driven straight from a flop. Inputs
reach flops through the handshake enables at most, so ``msg_in_valid`` and
``msg_out_ready`` each fan out to 257 flop enables along the north band.

4. Clocks, resets and modes
===========================

``core_clk`` runs at 800 MHz and ``fabric_clk`` at 200 MHz, and the two are
asynchronous. Each crossing bit passes through ``tms_sync`` (two flops), and
register accesses cross in a four-phase request and acknowledge handshake built
on it. Neither clock is divided inside the block.

Each domain has an active-low reset pin. Its synchronizer in ``tms_reset_sync``
synchronizes both edges, and the domain resets synchronously because the ASAP7
scan flops have no asynchronous reset. The synchronizer is a chain of three
flops. The first samples the pin and may go metastable, so only the second
reads it. The port handshake flops (``msg_in_ready``, ``msg_out_valid``,
``dtime_valid``, ``ahb_hreadyout``) take their reset from the second flop and
the rest of the domain from the third. The handshake flops thus enter reset one
cycle ahead of the logic behind them, and no port accepts a transfer while
that logic is in reset.

A core reset alone empties the block. Stored messages are discarded, the slot
free maps refill, horizons and the design time clear, and the core-domain
registers return to their defaults. Only flops are reset, and the heap never
trusts SRAM contents after a reset (section 7). A fabric reset alone resets the
AHB slave and its side of the crossing while the core keeps running. The
master may start a transfer as soon as ``fabric_rst_n`` rises, while the slave
is still held in reset. The slave records such an address phase in a flop
without reset, stretches its data phase until the domain is out of reset, and
then ends it with an ERROR response that changes no register. The Tutuila-TMS
interface, section 8, gives what the ports show during and after each reset.

The block has two modes, listed below.

=========  ===========  =============  ============  ==============
Mode       ``scan_en``  ``scan_mode``  ``core_clk``  ``fabric_clk``
=========  ===========  =============  ============  ==============
``func``   0            0              800 MHz       200 MHz
``shift``  1            1              100 MHz       100 MHz
=========  ===========  =============  ============  ==============

In ``shift`` the reset pins drive both domains directly, so the tester controls
reset while the synchronizer flops sit on a scan chain.

5. Units
========

The RTL has one module per file with the prefix ``tms_``. Memories, clock gates
and synchronizers appear only behind the wrappers ``tms_payload_ram``,
``tms_heap_ram_*``, ``tms_clock_gate``, ``tms_sync`` and ``tms_reset_sync``.
The units are listed in the following table.

=====================  =====  ==============================================  ===========================
Unit                   Count  Function                                        Main storage
=====================  =====  ==============================================  ===========================
``tms_ingress``        1      input register, header checks, admission,       3 x 256 flops
                              write buffer of two messages, bank write,
                              insert queue of four entries per group
``tms_slot_alloc``     4      free map of 256 slots, two free slots ready     256 flops
``tms_payload_bank``   4      two ``fakeram_256x128`` (bits 127:0 and         2 macros
                              255:128), read before write
``tms_heap``           4      binary heap of 255 entries, one operation       4 macros, about 1,500 flops
                              every second cycle
``tms_merge``          1      three compare-select nodes, eligibility,        heads
                              pop and replace issue
``tms_egress``         1      bank read mux, output register, skid of three   4 x 256 flops
                              messages, credit count
``tms_horizon``        1      channel horizons, ``CHANNELS``-way 48-bit       ``CHANNELS`` x 48 flops
                              minimum in three pipeline stages
``tms_dtime``          1      oldest-pending minimum, design-time counter     48 flops
``tms_ahb_slave``      1      AHB-Lite slave in the fabric domain             request and answer flops
``tms_regs``           1      registers in the core domain                    lookahead ``CHANNELS`` x 16
=====================  =====  ==============================================  ===========================

6. Admission and host flow control
==================================

A data message is admitted only when its group's heap has a node reserved for
it. The group's heap entries, queued inserts and buffered bank writes together
stay at or below 255. An admitted message is written to its bank in a cycle in
which that bank is not read, and its entry joins the heap only after the
payload is written. Because the node is reserved, a queued insert always enters
its heap within a few cycles. A data message for a group without room holds the
input until that group delivers. Time-advance messages need no node and are
never held for room.

The host must therefore keep at most 255 undelivered data messages in each
group. The register ``OCCUPANCYg`` shows the group's count. The free map of a
bank has 256 slots for the 255 nodes, so a slot is still prefetched while a
popped message waits for its bank read, and a pop frees room in a full group
at once (Tutuila-TMS interface, section 9). A host that
breaks the rule can stop the block, because the held message can stand in
front of the time advance that would release its group. A core reset always
recovers the block.

When the merge tree pops a heap whose group also has an insert queued, the pop
and the insert become one replace. This is how a single group reaches one
message every second cycle in both directions.

7. Heap
=======

Each heap has eight levels. Levels 0 to 3 (15 nodes) are flops, and levels 4 to
7 are one macro each, as the following table shows.

=====  =====  ========================  ==========  ============
Level  Nodes  Storage                   Words used  Bits used
=====  =====  ========================  ==========  ============
0-3    15     flops                     n/a         n/a
4      16     ``fakeregfile_32x46``     16 of 32    44 of 46
5      32     ``fakeregfile_32x46``     32          42 of 46
6      64     ``fakeregfile_64x64``     64          40 of 64
7      128    ``fakeregfile_128x64``    128         38 of 64
=====  =====  ========================  ==========  ============

A node word holds the entry (24-bit key, 8-bit slot, 6-bit channel) and, on
levels 0 to 6, the free count of each child subtree in ``7 - level`` bits.
One register holds the free count of the whole heap. The smaller-child bit of
each node on levels 0 to 6 is kept in flops (127 bits).

No valid bit is stored. A node holds an entry exactly when its parent's free
count says its subtree is not all free, and an insert that fills an empty node
writes that node's child counts as all free. A core reset therefore clears only
the flops, and whatever the SRAM words hold afterwards is never read as an
entry. Keys are compared in serial-number order over 24 bits, and an empty node
compares greater than any key. Admission keeps all live keys within 2^23 of
one another, so the order is well defined.

An operation moves top-down, one level per cycle, and a new one may start at
the root every second cycle. An operation that starts in cycle ``s`` decides and
writes level ``j`` in cycle ``s + j``. Level ``j``'s read port serves it in
cycles ``s + j - 2`` and ``s + j - 1`` with the two children of its level
``j - 1`` node. A pop or replace reads the smaller child first, as named by the
smaller-child bit, and then its sibling. An insert reads the left child and
then the right one. At full rate each level's read port is thus busy in each
cycle and never twice in one.

The three operations work as follows.

* A replace carries the new entry down the smaller-child path and stops where
  it is no greater than the smaller child.
* A pop carries an empty entry down the same path, stops where both children
  are empty, and adds one to the free counts along its path.
* An insert keeps the smaller of the carried entry and the node, carries the
  larger toward a child with a free node, stops at the first empty node, and
  subtracts one from the free counts along its path.

Each decision at level ``j`` also rewrites the smaller-child bit of the level
``j - 1`` node from the new level ``j`` value and its sibling. The bit names
the right child only when it is valid and strictly older than the left one, or
when the left one is empty. An insert goes to the left child while the left
subtree has a free node. On equal keys an insert keeps the node's entry and
carries the new one down, and a pop or replace moves a child up only when it
is strictly older than the carried entry. A pop that stops writes nothing into
the emptied node, because its parent's free count already marks it empty.

The registered read data of a level holds the second read of an operation in
the cycle of its decision, while the decision still needs the first word (its
child free counts, and for an insert to the left child its key). Each SRAM
level therefore keeps its first read in a one-word register for one cycle.

The overlap of operations creates two hazards. The next operation reads level
``j`` in the cycle in which the current one writes it, so each SRAM level keeps
its last write (address and data) for one cycle and substitutes it for a read
of the same word. The next operation's first read of level ``j`` also uses the
smaller-child bit that the current one rewrites in that cycle, so the bit goes
straight from the level ``j`` compare to the read address. These are the
tightest loops of the block. Level ``j + 1`` read data, the bypass mux, one
24-bit compare and select, and the level ``j`` write data or read address must
fit in one cycle.

A third path of the same kind feeds the after-operation head. The register for
a pop that starts in cycle ``s`` is loaded in ``s - 1`` from the state after
that cycle's decisions, which includes the previous operation's level 1
decision in the same cycle. The path runs from level 2 data through the level 1
compare and select to a compare with the sibling (and with the queued entry for
a replace) and into the register. Loading it from the registered level 1 state
gives a wrong head.

The heap offers the merge tree its head and, in a register, the head it will
have after a pop or replace. A replace takes the insert-queue head as it stood
in the decision cycle, and an entry that reaches the queue in the pop's start
cycle waits for the next free start. A heap is full at 255 entries.

A pop starts in the cycle in which it arrives from the merge tree. An insert
starts whenever the heap is free and no pop arrives, except in a cycle in
which the heap holds the head that the merge tree selects, that head is
eligible and the registered credit count is not zero. The queued entry then
waits for the pop and goes in as a replace, because an insert would leave the
heap busy for the pop and the merge tree does not fall back to a younger head.
The selected head is found as in the merge decision (section 8), with a busy
heap's after-operation head, except that equal heads rank by heap priority
alone (lowest index, rotated in the ECO revision). A hold for
any eligible head would keep a heap with a younger head from taking inserts
while other groups supply older messages, until its queue fills and
``msg_in_ready`` falls. With the output stalled no credit is free, so inserts
go on every second cycle.

Only a few heap flops need a reset: the whole-heap free count (all free), the
valid bits of the operations in flight, the read and bypass valid bits of each
SRAM port, and the flag of an operation starting. Node words in flops and the
smaller-child bits are never used before they are written.

8. Ordering and design time
===========================

The horizon of channel ``c`` is ``H[c]``, the largest ``time + lookahead[c]``
of its accepted messages. A disabled channel counts as unbounded, and ``Hmin``
is the minimum over all channels. Two further minima cover messages in flight.
``Q`` is the oldest time among messages accepted but not yet in a heap. ``P`` is
the oldest time among all messages held anywhere from the input register to the
output handshake. The winner's time travels with its slot through each egress
stage for this purpose. Both count data messages only, and the message in the
input register counts with its key.

``Q`` and ``P`` are registered, and all sources reach them through the same
number of register stages, at most three. This is fewer than the horizon
pipeline, so a message counts in ``Q`` and ``P`` before its own horizon update
can take effect, and it stays counted while it moves between units.

A heap head is eligible when its time is below ``Hmin`` and not above ``Q``.
The merge tree takes the oldest registered head of the four heaps and sends it
only if it is eligible, its heap can start a pop in the next cycle and an
output credit is free. It does not fall back to a younger head. A heap cannot
start a pop in the next cycle while it is busy with the operation for its last
pop or while an insert starts in it. Such a heap still takes part in each
decision, a busy one with its registered after-operation head, but it holds
back the decision only when its head is strictly older than the head of every
heap that can pop. Equal times go to the lowest heap index among the heaps
that can pop, and the ECO revision rotates this priority among them with a
two-bit pointer (section 18). With every group offering heads of one time
and the output ready, messages therefore leave at one per cycle.

The insert hold of section 7 looks ahead to the next decision, in which every
heap but the one just popped can pop. It therefore ranks equal heads by the
heap priority alone. Ranking them as the decision does would hold a heap that
the next decision passes over, and with equal times in every group that
heap's queue would fill and stop the input. No hold is set in a cycle of the
merge freeze below, since no decision issues there: a hold kept through
a freeze of up to 31 cycles would stop that heap's inserts, fill its queue and
keep ``msg_in_ready`` low for most of the freeze. The first decision after the
freeze may then find its winner starting an insert, which costs that decision
a cycle and changes no order.

The design time ``D`` steps to ``D + 1`` in a cycle when at least one channel
is enabled, ``D + 1 < Hmin``, ``D + 1 < P`` and no hold applies.
``dtime_value`` is thus the last design cycle whose messages have all been
delivered. The step costs one 48-bit compare against each registered minimum
and one increment, which fits one cycle. With no channel enabled ``D`` holds.
After a core reset it therefore stays 0 until the first enable, and it also
holds while the only enabled channel is disabled to change its lookahead.
The merge tree then compares against ``D + 1`` in place of the clamped
``Hmin``, which every stored key reaches, so nothing is released either.
Stored messages wait for the next enable or a core reset, and ``R`` stays
where it was, so a channel enabled again starts at ``D + 1 + lookahead``
unless a message had already left above ``D``.

A time-advance message reaches the registered ``Hmin`` at most nine cycles
after its input handshake. Its path runs through the input register, the
lookahead add, the horizon array write, the three stages of the minimum and
the ``Hmin`` register, and the bound leaves a spare cycle. The horizons that
an enable fills share the update path with messages, so a fill takes it only
in a cycle in which the input register is empty, or in the cycle after one
in which it was passed over. Ingress takes nothing in that second case, so a
message waits at most one cycle for the fills and uses the spare cycle. The
bound therefore holds during the fills too, although the freeze below may
still delay the decision that uses the new ``Hmin``.

A channel's lookahead and enable may change only while the channel is
disabled. The core keeps ``R``, the largest 48-bit time that the merge tree has
sent, which a core reset clears to 0. Late data counts in ``R`` with its key.
Enabling channel ``c`` sets ``H[c] = max(D, R) + 1 + lookahead[c]``. The
enable takes effect in the core cycle after the register write. From that
cycle the merge tree sends nothing and ``D`` holds, until the registered
``Hmin`` that the merge tree uses includes every new horizon. Each message sent
before this freeze has a time of at most ``R``, and each one sent after it is
below the new horizon. The first legal message of the channel therefore never
leaves after a message with a later time that was released before it.

``D`` and ``R`` do not change from the cycle in which the enable takes effect
until its last fill, so every fill of one write starts from the same value
``max(D, R) + 1``. The horizon unit keeps that value in ``ENABLE_TIME``, which
a core reset sets to 1. The host reads it after the enable's OKAY and sends
the channel's first data message at or above ``ENABLE_TIME + lookahead[c]``,
because it cannot see ``R`` on ``dtime_value``.

The following table gives the cycles of the freeze for ``k`` channels enabled
by one write that takes effect in cycle ``e``, with no message taken during
the fills, so that the horizons are filled one per cycle. Each message taken
while fills are waiting adds one cycle, up to ``k`` cycles in all.

=================  =========================================================
Cycle              Event
=================  =========================================================
``e - 1``          last merge decision before the freeze
``e``              freeze and hold begin, and a message checked now sees
                   the channel enabled
``e + 1``          ``R`` includes the decision of ``e - 1``, and the horizon
                   of a message checked in ``e`` is formed from it
``e + 1 + i``      horizon of the ``i``-th new channel formed, ``i`` = 1 to
                   ``k``
``e + k + 2``      last new horizon written
``e + k + 6``      last cycle of the freeze and the hold
``e + k + 7``      merge tree and ``D`` go on with the new ``Hmin``
=================  =========================================================

``R`` takes a sent message in its bank read cycle, one cycle after the
decision, and includes it from the cycle after that. Its earliest use comes
one cycle after the enable takes effect, so ``R`` then includes every decision
before the freeze, with no cycle to spare. The 48-bit time is formed from the
24-bit key and ``D``, because the key of a message in the block lies above
``D`` and less than 2^22 beyond it. The merge tree compares against a clamped
copy of ``Hmin`` that is registered once more than the copy used by ``D``, so
the freeze lasts four cycles past the last horizon write. ``D`` holds for the
same cycles, one more than it needs, so that one counter serves both.

Data near ``D`` needs one more rule. ``P`` has three register stages and shows
a message from the third cycle after its header check, while ``D`` could step
in each of those cycles. ``D`` therefore holds in the check cycle and in the
two cycles after it for every data message whose time is at most ``D + 3``
when its header is checked, whatever its class. Late data, which is keyed
``D + 1`` with ``D`` of its check cycle, and data below its channel's horizon
would otherwise let ``D`` reach their keys. The check repeats while a message
waits in the input register, and the hold has a counter of its own, so a new
hold never shortens a running one and never freezes the merge tree. Late data
then leaves as a message at ``D + 1`` would, once ``Hmin`` is above ``D + 1``.
Messages with later times that were released before it arrived, or before
``Q`` shows its key, may leave ahead of it.

9. Egress timing
================

The egress pipeline is shown in the following table for a decision in cycle
``t``.

=========  ================================================================
Cycle      Action
=========  ================================================================
``t``      merge decision on registered heads, popped heap marked busy,
           winner's slot, bank and time registered near the banks
``t + 1``  bank read (the read wins the bank, a pending write waits)
``t + 2``  four-way bank mux into the output register
``t + 3``  ``msg_out_valid`` high with the message
=========  ================================================================

``msg_out_ready`` reaches the merge tree only through a flop, so up to three
decisions are in flight when it falls. The merge tree issues against a
registered credit count for a skid of three messages behind the output
register. A credit returns in the cycle after its output transfer. For a
decision in cycle ``t`` the output transfer takes place at the end of cycle
``t + 3``, and the credit it returns is usable by the decision in ``t + 4``.
This timing lets the four places (output register and skid) carry one message
per cycle while the output stays ready. A credit usable one cycle later would
limit the rate to four messages in five cycles.

10. Throughput
==============

The block moves one message per cycle in and out (204.8 Gb/s at 800 MHz) when
traffic spreads over the four groups, and one message every second cycle from a
single group. The heap sets the single-group rate, because it completes one
operation every second cycle and a replace both delivers and accepts one
message. In rotation, each heap serves one replace every fourth cycle and each
bank one read and one write, well within their rates. The goals are 1,000
messages per 1,000 cycles in and out for spread traffic and 500 for a single
group, measured by the testbench as the Tutuila-TMS interface, section 11,
states.

Equal times keep the full rate. A heap popped by one decision cannot be popped
by the next, and it does not win a tie there (section 8). When every group
offers heads of one time, another heap therefore takes each decision and
messages still leave at one per cycle. The decisions then alternate between
two heaps while ingress writes the four banks in turn, so a bank read often
delays a buffered write by one cycle. No bank is read in two cycles running,
because a heap pops at most every second cycle, so the delayed write goes in
the next cycle and ``msg_in_ready`` stays high. The testbench measures this
case as well (``+test=equal_time``). An enable of ``k`` channels stops the
merge decisions for ``7 + k`` cycles, and for at most ``7 + 2k`` while
messages arrive during the fills.

Other group orders fall between these limits. When one group supplies two
consecutive oldest messages, the second must wait one cycle for the heap. With
groups in pairs (0, 0, 1, 1, ...) and times rising by one, each pair costs
three cycles, which gives about 667 messages per 1,000 cycles. With a random
group order the next message comes from the same group with probability 1/4,
so a message costs 1.25 cycles on average, or about 800 per 1,000 cycles. The
testbench prints the paired and random rates as well, and the README reports
them beside the goals as a stated limit of the design.

With the output ready and its head eligible, a message leaves in the cycle
after the message before it, or in the second cycle when its group sent that
message as well. The first message decided after the merge freeze, or after
``msg_out_ready`` was low, can leave one cycle later, because no insert hold
is set during the freeze or while no output credit is free. The insert hold
of section 7 keeps the heap with the next head free for its pop, so that a
queued insert does not cost a cycle otherwise.
``+test=group_order`` checks this cadence for every message of a random group
order over two windows of 2,000 cycles, at a lookahead of 1 and of 96. A hold
that falls on the wrong heap makes messages leave a cycle late while their
order stays right, which no rate goal shows.

11. Floorplan
=============

The floorplan follows the data flow. Messages enter and leave on the north
edge, the payload banks and heaps stand flush with the south edge, and the
logic between them sits where its wires are shortest. The size of the core is
derived from the areas in the following table, which are planned from the
architecture.

==========================================  ===========
Item                                        Area (µm²)
==========================================  ===========
8 x ``fakeram_256x128`` (16.72 x 84)        11,236
8 x ``fakeregfile_32x46`` (6.08 x 16.8)     817
4 x ``fakeregfile_64x64`` (8.36 x 28)       936
4 x ``fakeregfile_128x64`` (8.36 x 33.6)    1,124
Macros                                      14,113
Standard cells (planned)                    about 7,500
Total                                       about 21,600
==========================================  ===========

The outline was fixed at RTL freeze (commit ``b226018``) from the synthesized
netlist of that commit, as the following table shows. The standard-cell area
is taken after the scan swap, and the taps and end caps are those that the
floorplan stage places in the frozen outline.

==========================================  =====================
Item                                        Value
==========================================  =====================
Cells after synthesis                       76,855
Standard-cell area after synthesis          9,650 µm²
Standard-cell area after the scan swap      11,078 µm²
Taps and end caps (7,549 x 0.0292 µm²)      220 µm²
Macros                                      14,113 µm²
Sum                                         25,411 µm²
Core area at 54% (sum / 0.54)               47,057 µm²
Core width, sqrt(2 x 47,057)                306.78 µm
Core (2 sites by 2 rows)                    306.828 x 153.360 µm
Die (side margins 4.32, top 2.16 µm)        315.468 x 157.680 µm
Utilization of the core                     54.0%
==========================================  =====================

The core width is rounded up to a multiple of two sites (0.108 µm) and the
height down to a multiple of two rows (0.54 µm), which keeps the ratio at
2.001. The side margins are twice the top and bottom ones, so that the die is
2:1 as well.

The macros stand in one row along the south edge. The low halves (bits 127:0)
of the four payload banks stand at the west edge under message bytes 0 to 15,
and the high halves at the east edge under bytes 16 to 31, each half in bank
order from west to east. The payload macros are upright. Banks 0 and 1, and
banks 2 and 3, face each other across a pin channel, and banks 1 and 2 stand
back to back. The 16 heap macros fill the middle in heap order. Each heap
takes two columns, level 4 above level 5 in one and level 6 above level 7 in
the other, mirrored so that their pin edges face each other across a channel.
A heap is then about 28 µm wide and 62 µm tall. The widths add up as the
following table shows.

=======================================  ==========
Item                                     Width (µm)
=======================================  ==========
8 payload macros, 16.72 each             133.8
4 x (6.08 + 8.36) heap macro columns     57.8
4 heap channels, about 13 each           52
4 payload channels, about 10 each        40
Total                                    about 284
=======================================  ==========

The floorplan stage stops if the core is narrower than this row. The width left over
is split on both sides of the heap strip (11.65 µm each in the frozen outline).

A band about 50 µm deep under the north edge holds the input and output
registers, each bit near its pin, and the ingress write buffer. The payload
macros rise 84 µm from the south edge, which leaves about 19 µm below the band
in the frozen core, and the heap columns rise 62 µm. The heap logic (about
4,000 µm² of cells) and the merge tree fill the strip above the heap macros,
about 110 x 43 µm there, and the centre of the north band, so that
a bank's read address reaches both halves of the bank from the middle. The
input and output registers of the central bytes take the top rows of the band
there. The horizon and design-time logic sit in the north-west corner beside
the ``dtime_*`` pins, and the AHB slave and the crossings stand on the west
edge.

Placement blockages keep logic out of the channels between facing macros,
except for pin buffers. The north edge carries 565 pins, about 0.5 µm apart on
average. Their order is given in the Tutuila-TMS integration notes, section 2.

12. Power grid and IR drop
==========================

Signals use M1 to M7, and M8 and M9 are kept for power. The grid has rails on
M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 whose M9 straps are
the supply pins of the block. M8 and M9 carry 2 µm straps of each rail at a
6 µm pitch, with 1 µm between straps, which is the widest strap and the
closest spacing that the deck allows. Each payload macro gets M5 straps over
its supply rails, tied into the M6 straps above it. The heap macros get a
grid of their own, with M5 and M6 straps at a 2.16 µm pitch and M7 straps at
4.32 µm, tied down to the macro's M4 rails and up to the core M8 straps. The
M5 straps keep at least 0.5 µm clear of the macro's signal pins, on the west
edge of an R0 macro and on the east edge of a mirrored one, and every other
track pair on M5, M6 and M7 over the macros is left to signals. At half these
pitches (run f3) the straps covered over three quarters of M5 and M6 over the
heap macros and lay over the pin edges. The write clocks of the heap macros
then took detours of up to 280 µm on M4, and detailed routing did not
converge over the group 3 heap macros, for a drop only 0.35 to 0.6 points
lower.

The power estimate used to size the grid is planned from the architecture and
listed in the following table.

====================================  ==============
Item                                  Planned figure
====================================  ==============
Payload macro                         3.5 mW each
Heap macro                            1.0 mW each
All 24 macros                         44 mW
Block average                         about 1.8 W/mm²
Block total over 285 x 142 µm         about 73 mW
Heap strip                            about 4 W/mm²
====================================  ==============

Static IR drop must stay at or below 2% on VDD and on VSS. The heap strip is
the densest region, so the heap macro grid and the M8 and M9 straps are sized
for it. Sign-off feeds each rail at the chip's bumps. At the bump pitch that
the integration notes state (section 4), 18 bump sites lie over the
305.0 x 152.8 µm core, 9 for each rail, and each bump feeds its rail at four
points on every M9 strap of that rail under its 16 µm pad. That gives 96 feed
points for each rail. The two rails alternate on the bump array, so each heap
column lies 50 µm or more from the nearest bump of one rail.

Sign-off loads each macro with its stated figure plus its Liberty power on
the workload, which is 5.47 mW for a heap macro and 5.85 mW for a payload
macro, so the block draws 161.9 mW in sign-off run s1 against the 83.9 mW
of run ir1. The drop is checked at the grid stage (``make ir-grid``) with that
load and those feed points, and again at sign-off. On this grid the estimate
reads 2.87% on VDD and 3.31% on VSS (run f4), so the limit is not met at that
load. With the macros at the stated figures alone, the estimate reads 0.63%
and 0.67% (run f4). On the denser grid of run ir2 the estimate read 2.52% and
2.70%, and sign-off 2.54% and 2.72%. The 2% is the block's share. The
drop in the chip's bump and package network comes on top of it and belongs to
the chip's budget.

13. Clock tree and scan
=======================

``core_clk`` reaches 13,615 flops and the 24 macros, and ``fabric_clk`` 98
flops of the AHB slave and its side of the crossing (frozen RTL). Clock gates
come from ``tms_clock_gate`` around ``ICGx1_ASAP7_75t_R``, and their test
enable is ``scan_en``. LVT is the base threshold voltage. SLVT is used only
where timing needs it and stays at or below 35% of the cells.

The tree builder clocked the 92 clock gates of the netlist about 290 ps ahead
of the flops they drive, because each gate sat at the root of a large subtree.
The clock tree stage therefore copies each gate, in LVT, until a copy drives
at most 24 nearby flops, which gave 293 gates in run f1. The macro clock pins
are taken off the clock roots before the tree is built, so that the tree
builder does not put them on a separate macro tree, and each is then driven by
a buffer of its own from the nearest leaf of the register tree. Clock wires are
estimated on M5, where the tree is routed. The SDC is read again with the tree
built, and setup and hold are repaired at SS and FF together.

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, and no chain
mixes clock domains. Chains 0 to 14 take the ``core_clk`` flops, 907 or 908
each, and chain 15 takes the 98 ``fabric_clk`` flops.
The flow swaps each flop for its scan twin after synthesis, and in the RTL
``scan_out`` is tied low. The chains are stitched by location after global
placement, with no chain ending on a synchronizer flop, and each chain is
ordered again by clock leaf once the tree is built. Every hop between two
leaves is a hold path with the skew of the two leaves. In the first-pass
design 12,848 of 17,388 hold buffers sat on scan hops, and the regrouping,
which leaves 1,576 hops between leaves, together with a hold margin of 8 ps
took the hold buffers to 5,882 (run r1). The regrouping moves only the pins
of the scan path, so a buffer that also drives functional loads keeps its
input (run f2). ``SDFHx1`` has only a ``QN`` output, so each flop inverts the
shifted bit. ``scan_en`` selects the shift path and enables all clock gates.
``scan_mode`` makes both resets follow their pins.

14. Sign-off targets
====================

The targets of the block are listed in the following table.

==============================  ===============================================
Target                          Value
==============================  ===============================================
Core clock                      800 MHz at SS with 5% OCV, hold also at FF
Core clock uncertainty          38 ps setup, 8 ps hold
Fabric clock                    200 MHz, asynchronous to the core clock
Fabric clock uncertainty        150 ps setup, 8 ps hold
Crossings                       at most 1.25 ns
Message-in input delay          450 ps
Message-out output delay        500 ps
Design-time output delay        680 ps
AHB input and output delay      2.0 ns each way
Modes                           ``func``, and ``shift`` at 100 MHz on both
                                clocks
Scan                            full scan in 16 chains
Utilization at RTL freeze       54%
Layers                          signals M1 to M7, power M8 and M9
Threshold voltage mix           SLVT at most 35% of cells, LVT unrestricted
Static IR drop                  at most 2% on VDD and on VSS, with 3.5 mW per
                                payload macro and 1.0 mW per heap macro
Outline                         2:1 rectangle, long edge north
Throughput                      Tutuila-TMS interface, section 11
==============================  ===============================================

The same targets apply to the base revision and to the ECO revision.

15. Size and channel count
==========================

The architecture planned the block at about 47,000 cells, 15,000 flops and
7,500 µm² of standard cells with ``CHANNELS`` at 32. No accepted channel count
comes near that (see the trial below), and the block is now planned at 77,605
cells, 13,759 flops and 10,175 µm² of standard cells with ``CHANNELS`` at 24,
the figures of the synthesis of run f4. The cell count includes the 24
macros, which the Liberty models count as 13,685 µm². The clock tree and the
repair and hold buffers bring the final database of run f4b, the base
revision's, to 88,171 cells with the macros, 10,566 more than synthesis, and
7,549 taps come on top. The final database of run f9, on the grid of commit
``94dcd5c``, has 89,287. Sign-off's count of the same synthesis, 77,581, leaves the
24 macros out.

The size of each unit is taken from run u1 (``flow/size_units.tcl``), a
synthesis of the same RTL with the same libraries and mapping settings in
which every unit keeps a module of its own. No logic is shared or removed
across unit boundaries in that run, and each connection between units gets a
buffer, so run u1 counts 81,263 cells and 10,501 µm², which is 3,658 cells
(4.7%) more than the flat synthesis of run f4. Its figures show where the size
sits and are not a second size. The following table gives the cells, flops
and cell area of run u1 by unit, summed over the instances. The cells include
the macros and the area leaves them out.

======================  =========  ======  ======  ===============
Unit                    Instances  Cells   Flops   Cell area (µm²)
======================  =========  ======  ======  ===============
``tms_ingress``         1          9,138   1,497   1,104.5
``tms_slot_alloc``      4          8,622   1,140   1,024.3
``tms_payload_bank``    4          88      0       6.8
``tms_heap``            4          37,572  6,168   4,850.4
``tms_merge``           1          2,604   12      281.8
``tms_egress``          1          3,859   1,272   624.9
``tms_horizon``         1          10,506  2,450   1,539.0
``tms_dtime``           1          5,328   546     612.2
``tms_ahb_slave``       1          477     100     58.6
``tms_regs``            1          3,032   580     394.3
``tms_reset_sync``      2          20      6       2.7
Top level               1          17      0       1.2
Total                              81,263  13,771  10,500.8
======================  =========  ======  ======  ===============

The four heaps hold 46% of the cells and 45% of the flops. The flops of run
u1 match those of the flat synthesis unit by unit, apart from 12 that the flat
synthesis removes across unit boundaries, among them 8 write-data flops of
``tms_ahb_slave`` that ``tms_regs`` does not read with 24 channels.

The channel count moves the size most. Each channel adds 64 flops of horizon and lookahead and one leaf of the 48-bit minimum tree,
while the throughput does not depend on it. The locked limits allow up to
94,000 cells, a ceiling set at twice the estimate because synthesis settings
alone move the count by about half.

The trial synthesis of the RTL at commit ``88a9674``, run through the synthesis
stage of the flow (Yosys), gave the figures in the following table. The cell
counts include the 24 macros, and the buffers are the ``BUFx`` cells. The cell
area leaves out the macros, which the Liberty models count as 13,685 µm².

==========  =========  ===============  ======  ===========  ==========
CHANNELS    All cells  Without buffers  Flops   Clock gates  Cell area
                       and macros                            (µm²)
==========  =========  ===============  ======  ===========  ==========
24          77,252     70,834           13,226  89           10,041
32          81,549     74,802           13,892  97           10,632
40          86,000     78,904           14,599  105          11,216
==========  =========  ===============  ======  ===========  ==========

The count moves by about 550 cells per channel, while each of the four heaps
takes about 9,500 cells, so no channel count in the accepted range comes near
47,000. ``CHANNELS`` is set to 24, the value nearest 47,000, which leaves the
throughput unchanged.

16. Model checking
==================

The ordering rules and the heap pipeline are model-checked in Murphi, each at
the smallest size at which requests collide. ``make model`` generates each
verifier with Rumur, compiles it with ``-O2 -mcx16`` and runs it outside CI,
and a run that finds an error, passes five minutes or prints no verdict fails.
The configurations are listed in the following table. Each found no error in
its last run. The longest, ``tms_order``, took 276 s with two threads, close to
the limit, so ``make model`` runs each verifier with four.

=======================  ====================================================  =========
Configuration            Size                                                  States
=======================  ====================================================  =========
``tms_order``            2 channels in 2 groups, lookahead 1, times up to 3    1,779,359
``tms_order_group``      both channels in one group                            217,767
``tms_order_lookahead``  2 groups, lookahead 2, times up to 4                  1,309,440
``tms_heap``             4 levels (2 flop, 2 SRAM), at most 9 entries,         1,437,189
                         keys 0 and 1
``tms_heap_full``        3 levels (2 flop, 1 SRAM), full heap, keys 0 to 2     1,383,023
=======================  ====================================================  =========

The ordering model (``model/tms_order.m``) follows messages cycle by cycle from
the input register through the header check, the write buffer, the insert
queue, the heap, the two egress stages and an output buffer to the output
handshake, with ``msg_out_ready`` free in each cycle. It holds the horizons,
the registered ``Hmin``, ``P`` and ``Q``, the design-time step and its holds,
channel enables with ``R`` and the merge freeze, late data and the merge rule
of section 8 with its tie rule. The host may send any legal stamp, late data
and time advances, and may enable a channel in any cycle, within the
flow-control rule. The model checks that keys of legal data never decrease
and every released key is above ``D``, that the times of one channel strictly
increase, that ``D``
stays below the key of each held data message, that no message is lost or sent
twice, that no queue or buffer overflows, and that the block cannot stop. A
pop that arrives one cycle after a heap start, a replace with an empty queue
or a bank write into a full queue is an error.

The heap model (``model/tms_heap.m``) follows one heap cycle by cycle with the
node words, free counts, smaller-child bits, registered SRAM read data, the
write bypass and both same-cycle paths of section 7. A core reset may come in
any cycle. It leaves the SRAM words undefined, and the verifier stops if an
undefined value is ever used. The model checks each pop against a reference
multiset, the root and the after-operation head in each cycle, the whole tree
whenever no operation is in flight, and that each level is read at most once
per cycle.

Writing the models settled several points that the plan left open. The tie
rules of the heap, the first-read register, the queue head of a replace, the
merge rule and the counting in ``P`` and ``Q`` are given in sections 7 and 8.
The others are listed below.

* The header check and the horizon write repeat in each cycle in which the
  input register holds a message, also while a data message waits for room.
  The write gives the same result each time, and a message below its horizon
  never raises it.
* Admission counts the heap entries, queued inserts and buffered writes of a
  group from the registered state at the start of the cycle, so a pop frees
  room only in the next cycle.
* The write buffer is first in, first out. Its head waits while its bank is
  read, and the second entry does not pass it.
* ``pop_ready`` is high when no heap operation starts in the cycle. An insert
  starts when no operation started in the previous cycle, no pop arrives and
  the insert hold of section 7 does not apply. The ordering model starts
  inserts without the hold, which can only delay a pop.
* The second read of a level is issued even when the operation stops at the
  level above, and its data is then not used.
* The ordering model clears ``R``, the last released key and the last time of
  each channel once they are at or below ``D``, because every later release
  lies above ``D``. This merges states and hides no failure.

Five results changed or confirmed the plan, and each is a testbench case.

* Late data could let ``D`` pass its key ``D + 1`` before ``P`` showed it.
  ``D`` now holds after the check of late data (section 8). The testbench
  sends late data at ``D``, ``D - 1`` and time 0 (``+test=errors``) and mixes
  late data into random traffic (``+test=traffic``). The sharpest case, late
  data in each of the four cycles after a time-advance handshake while ``D``
  steps in each cycle, is sent three times at each cycle by ``+test=late_order``.
* An enable hold one cycle short lets ``D`` pass the first legal message of the
  channel. Its testbench case enables a channel while ``D`` steps and sends at
  the earliest legal time, also with two channels enabled in consecutive
  cycles.
* With one data message more than the flow-control rule allows in a group, the
  block stops as section 6 states. Its testbench case fills a group to 255
  future entries, sends one more data message and the releasing time advance,
  and checks that the input holds while the group stays full.
* An after-operation head loaded from registered level 1 state is wrong. Its
  testbench case inserts two entries in one group in consecutive heap starts,
  the second older, pops at the earliest cycle, and interleaves times in a
  second group.
* A new horizon of ``D + 1 + lookahead`` broke the time order of the
  channel's first message. In the counterexample, late data of one channel
  holds ``D`` at 0 while a message of that channel at 3 leaves, and the other
  channel is then enabled with a horizon of 2. The case became reachable once
  ``D`` held at 0 until the first enable, and ``R`` removes it (section 8).
  Its testbench case (``+test=enable_late``) enables a channel after a head
  above ``D + 1 + lookahead`` has left or waits in the output, and races the
  enable with the time advance that releases such a head.

Each model was also run once with one mechanism removed (the write bypass, the
same-cycle smaller-child bit, the busy heap in the merge decision, the egress
stages in ``P``, the enable hold, the ``Q`` bound and the late-data hold), and
each of these runs failed as expected. The present ordering model without
``R`` in a new horizon fails with the counterexample above. Without the merge
freeze it finds no error, because the race of an enable with a time advance
needs a third channel that holds ``D`` below the releasing one. A run with
three channels and no freeze was stopped after 20 minutes and 4.8 million
states without a verdict.

The models leave out the following, which the testbench covers instead.

* Ordering model: 32 channels and 255-entry heaps, a third channel for the
  race of an enable with a time advance, the merge tree's extra register of
  ``Hmin``, the output register with its skid of three and credit count,
  three stages of ``P`` and ``Q``, the 24-bit serial compare and its window,
  the horizon fills of an enable and their share of the update path,
  dropped messages and data counted in ``ERR_ORDER``, disabling a channel
  (with the bound of ``D + 1`` while none is enabled),
  lookahead writes, both resets, AHB timing, the insert hold and the ECO
  rotation. The heap is a sorted list there.
* Heap model: more than 9 entries on four levels, more than two operations in
  flight (the RTL has up to four, but only consecutive operations interact),
  serial wrap of keys, the channel and slot fields, and the reset
  synchronizer. The merge and the insert queue are free choices of the
  environment there.

17. Base revision
=================

The base revision is built from the RTL as it stands (``VARIANT`` ``base``).
Its merge tree ranks heads with equal keys first by whether their heaps can
pop and then by the lower heap index, in the decision and in the insert hold
alike (sections 7 and 8). Equal times spread over all four groups leave at one
message per cycle (section 10).

Equal times in three groups do not. Heaps 0 and 1 take the decisions in turn
until their heads of a time are gone, and heap 2 then sends its heads of that
time alone, one every second cycle. In the tie workload the 18 channels of
groups 0 to 2 send one message each in channel order at one time, the time
rises by one after each round, and the host waits while the group of its next
message holds 255 undelivered messages. The block then delivers 260 or 261
messages per 1,000 cycles for each group over a window of 4,000 cycles after
2,000 cycles of warm-up (``+test=tie_priority``, seed 11).

18. ECO revision
================

The ECO revision rotates the priority of equal heads among the four heaps, so
that traffic of one group does not back up behind ties that lower heap indices
win. Its RTL is a copy of the base RTL to which make applies the patch under
``eco/`` (``VARIANT`` ``eco``), so the base RTL and its netlist stay as they
are. The patch adds the two-bit register ``first_heap`` to ``tms_merge`` and a
tie input to each compare-select node. The targets of section 14 are the same
in both revisions, and section 18.1 gives how the revision is laid out.

The rules of the pointer are listed in the following table.

===========  ==================================================================
Item         Rule
===========  ==================================================================
Reset        0 on a core reset, so heap 0 is first in the first decision
Advance      by one, modulo 4, after each cycle with an issued decision,
             whichever heap wins and whether or not the decision met a tie
Hold         in each cycle in which nothing is sent
Order        ``first_heap``, then the following heaps upward, modulo 4
===========  ==================================================================

Heads with equal keys are ranked as the following table shows, beside the
base revision.

====================================  ====================  =====================
Heads with equal keys                 Base revision         ECO revision
====================================  ====================  =====================
one heap can pop, the other cannot    the one that can pop  the one that can pop
both heaps can pop                    lower index           first in pointer order
neither heap can pop                  lower index           lower index
insert hold (section 7)               lower index           first in pointer order
====================================  ====================  =====================

The first row is the tie rule of the design review, row 21, which both
revisions keep. Against a heap that can pop, a heap that cannot start a pop in
the next cycle wins a compare only when its head is strictly older. The third
row has no effect that can be observed. A decision whose oldest head cannot
pop sends nothing, and the insert hold that follows it falls on the heap of
that head, which starts an operation in that cycle and so cannot start an
insert in the next. Keeping the base rank there leaves the compares of a busy
heap unchanged.

The tie input of a node is set when its right head comes first in pointer
order. The root compares each pairing of heap 0 or 1 with heap 2 or 3
alongside the two lower nodes, and the results of the lower nodes select one
pairing, as in the base revision. The tie input of the root therefore depends
on the heaps that the lower nodes chose as well as on the pointer. With the
pointer at 1, for example, heap 2 wins a tie against heap 0 and loses one
against heap 1. The inputs are listed in the following table.

===============================================  ============================
Compare                                          Tie input (right head first)
===============================================  ============================
heap 0 against heap 1                            ``first_heap == 1``
heap 2 against heap 3                            ``first_heap == 3``
heap ``l`` (0 or 1) against heap ``r`` (2 or 3)  ``l < first_heap <= r``
===============================================  ============================

The insert hold ranks the four heads with the same six compares, with equal
heads ranked by the tie input alone. The hold that acts in a cycle is set in
the cycle before, from the heads and the pointer value of that cycle's
decision. After an issued decision it falls on the heap ranked second,
because the heap ranked first was just popped whenever it could pop. When the
winner was ranked first, the pointer then moves one step on, so the decision
in which the hold acts ranks the held heap first among the heaps that can pop.
This is the first of the equal oldest heads in the pointer order of that
decision, as the table gives. After a decision that sends nothing the hold
falls on that decision's winner when its head is eligible, as in the base
revision. Neither revision sets a hold under the merge freeze or while no
output credit is free (sections 7 and 8).

The pointer follows the issued decisions and not the winner, for two reasons.
It needs only the issue signal, which already drives the pop flops, and no
encoding of the winner at the end of the compare. Every issued decision also
leaves exactly one message at the output, in the order of the decisions, so
the pointer is known at the ports. The decision of the ``k``-th message sent
after a core reset, counting from 0, had heap ``k mod 4`` first.

A heap that can pop in every decision and holds one of the oldest heads is
sent within four issued decisions, because the pointer reaches it within four.
With the sustained traffic of section 17, the ECO revision delivers 333
messages per 1,000 cycles for each group, the full rate, and no group holds
more than 11 undelivered messages (``+test=tie_priority``, seed 11). A single
release of equal heads can still end with one heap alone. Six heads of one
time in each of groups 0 to 2, released with the pointer at 0, leave in the
group order 0, 1, 2, 0, 1, 2, 0, 1, 0, 1, 2, 0, 1, 2, 0, 1, 2, 2, against six
pairs of 0 and 1 followed by six of group 2 in the base revision.

The reference model of the testbench holds the pointer as the count of
messages sent since the core reset, modulo 4, and gives the exact group order
of a release in which every group's next heads share one time and no insert
runs. ``+test=tie_priority`` compares five such releases with the order seen
at the output, in each revision. The Murphi models leave the rotation out
(section 16).

18.1 Implementation
-------------------

The ECO revision is made on the final database of the base revision by a flow
stage of its own, and the flow is not run again. The stage patches the netlist
of the merge decision for the new tie logic, adds the two ``first_heap``
flops, and places the new cells in free sites beside the merge cells. Run t1
found the rows within 10 µm of the merge cells at 40% utilization, so the
change can be placed without moving a cell. It also found +74.3 ps of setup
slack at SS from the tie input, of which the one gate level that the pointer
adds is estimated to take 25 to 45 ps. The two flops join the ``core_clk``
leaf of a merge flop, with no new clock gate, and follow that flop in its scan
chain. The chain grows by two flops, so the polarity of its shifted bit at
``scan_out`` stays as it was (section 13). Only the nets that the patch
touches are routed. The macros, the clock tree and the power grid stay frozen,
and at most 300 standard cells may be added or moved.

The sign-off of the ECO revision uses the targets of section 14 and adds a
frozen table against the base revision's final database. The table holds the
ports, the clock tree, the pins, their order and the outline, with the two
pointer flops as the only new clock sinks, and a goal counts the cells added
or moved against the limit of 300. ``make check-eco-frozen`` compares the
macros and the power grid with the same database. The equivalence check
compares the ECO netlist with the ECO RTL synthesized again, and the RTL check
compares it with the patched RTL.

Run e4 made the ECO revision on run f5's final database. The patch adds 181
gates and the two flops and removes 39 gates. A synthesis that keeps each unit
a module of its own counts the change in the RTL as 38 gates and the two flops
in the merge unit, under the budget of 100 gates. The layout patch is larger
because it copies the parts of the changed cones that old nets share with
endpoints that do not change. With 6 isolation buffers on start nets, two of
them with a repeater half way to new loads over 100 µm away, the revision adds
191 cells and removes 39, moves none of the base cells, and routes 492 nets
again. It ends at +2.5 ps of setup at SS and +3.2 ps of hold at FF on
extracted wires, with no pin over the slew limit. The run records of e3 and
e4 give the tries and figures, and the README gives the sign-off of the
revision.
