=====================
Tutuila-TMS interface
=====================

1. Ports
========

Tutuila-TMS connects to the host transaction hub by a message input, a message
output and a design-time bus, all timed by ``core_clk``. Configuration and
status reach it over an AHB-Lite slave timed by ``fabric_clk``. The ports are
listed in the following table. Outputs marked as flops are driven straight from
a register.

===================  =====  ===  ==============  ======  ==========================================
Port                 Width  Dir  Clock           Driver  Function
===================  =====  ===  ==============  ======  ==========================================
``msg_in_valid``     1      in   ``core_clk``            message offered by the hub
``msg_in_ready``     1      out  ``core_clk``    flop    block takes the message at this edge
``msg_in_data``      256    in   ``core_clk``            message (section 2)
``msg_out_valid``    1      out  ``core_clk``    flop    message offered to the transactors
``msg_out_ready``    1      in   ``core_clk``            transactors take the message at this edge
``msg_out_data``     256    out  ``core_clk``    flop    message with its header unchanged
``dtime_valid``      1      out  ``core_clk``    flop    ``dtime_value`` is meaningful
``dtime_value``      48     out  ``core_clk``    flop    design time ``D``
``ahb_hsel``         1      in   ``fabric_clk``          slave selected
``ahb_haddr``        12     in   ``fabric_clk``          byte address
``ahb_htrans``       2      in   ``fabric_clk``          transfer type
``ahb_hwrite``       1      in   ``fabric_clk``          write when high
``ahb_hsize``        3      in   ``fabric_clk``          transfer size, only 2 (word) is served
``ahb_hwdata``       32     in   ``fabric_clk``          write data
``ahb_hready``       1      in   ``fabric_clk``          previous transfer on the bus has ended
``ahb_hreadyout``    1      out  ``fabric_clk``  flop    this slave ends the data phase
``ahb_hrdata``       32     out  ``fabric_clk``  flop    read data
``ahb_hresp``        1      out  ``fabric_clk``  flop    0 OKAY, 1 ERROR
``core_clk``         1      in                           800 MHz
``core_rst_n``       1      in   async                   core domain reset, active low
``fabric_clk``       1      in                           200 MHz, asynchronous to ``core_clk``
``fabric_rst_n``     1      in   async                   fabric domain reset, active low
``scan_en``          1      in   both                    shift enable, 0 in ``func``
``scan_mode``        1      in   both                    test mode, 0 in ``func``
``scan_in``          16     in   both                    chain inputs
``scan_out``         16     out  both            flop    chain outputs
===================  =====  ===  ==============  ======  ==========================================

Both message buses carry one message per transfer.

2. Message format
=================

A message has the 256-bit layout given below on both buses.

============  ===========  =====================================================
Bits          Field        Meaning
============  ===========  =====================================================
47:0          ``time``     design cycle at which the transactor must see it
53:48         ``channel``  channel number
55:54         ``kind``     0 data, 1 time advance, 2 and 3 rejected
63:56         reserved     carried unchanged
255:64        payload      opaque, carried unchanged
============  ===========  =====================================================

A data message is delivered on ``msg_out_data`` with all 256 bits as they
arrived, late data included. A time-advance message is never delivered. It
raises its channel's horizon, which is the largest ``time + LOOKAHEADc`` of
the channel's accepted messages. Times are compared as 48-bit unsigned numbers.

The block is built with ``CHANNELS`` set to 24, so channels 0 to 23 exist and
``CONFIG`` reads 24. A legal message names an enabled channel below
``CHANNELS``, has kind 0 or 1, and has a time of at least its channel's horizon
and below ``D + 2^22``. Section 7 gives the handling of all other messages.

3. Message handshakes
=====================

Both message buses use the same valid and ready handshake. A message is
transferred at a rising edge of ``core_clk`` at which valid and ready are both
high. The rules are listed below.

* The source keeps valid high and the data stable from the cycle it raises valid
  until the transfer.
* The sink may raise or lower ready in any cycle, whether valid is high or not.
* Valid never depends on ready in the same cycle.

For the message input the hub is the source. ``msg_in_ready`` comes from a
flop, so it never depends on ``msg_in_valid`` in the same cycle. It falls
whenever the input stage cannot be sure to take the next message. This
happens while a group's queue or the write buffer is full, for at most five
cycles running while no group is full, because a heap starts an operation at
most every second cycle and the insert hold can keep its queued entry back
through up to two decisions that send heads of equal time from other heaps.
It also happens in every other cycle while a group is full (section 9), and
for one cycle at a time while the horizons of newly enabled channels are
written. It stays low while a data message is held for a group without room
(section 9). Messages are taken in their arrival order, so a time advance
behind a held data message waits too.

For the message output the block is the source. ``msg_out_valid`` and
``msg_out_data`` come from the output register, and ``msg_out_ready`` reaches
only flop enables. Messages leave one per cycle while ``msg_out_ready`` stays
high. A message held by a low ``msg_out_ready`` leaves at the first edge at
which it is high again, and the messages in the skid follow one per cycle.
Only a core reset lowers ``msg_out_valid`` without a transfer.

4. Design-time bus
==================

``dtime_value`` is the design time ``D``, the last design cycle whose messages
have all been delivered. The bus has no handshake. ``dtime_valid`` is low while
the core is in reset and until it is ready, and then stays high. A core reset
clears ``D`` to 0, and ``D`` may step before ``dtime_valid`` rises. In each
cycle ``D`` steps by exactly 1 or holds.

``D`` steps to ``D + 1`` only when at least one channel is enabled and
``D + 1`` is below the horizon of each enabled channel and below the time of
each data message held in the block. Late data counts with the time ``D + 1``
here, so ``D`` holds while late data is undelivered. From the input handshake
of late data until its output handshake, ``D`` rises by at most one.

``D`` also holds in the cases listed below.

* While no channel is enabled. After a core reset ``D`` therefore stays 0
  until the first enable, and it holds while the only enabled channel is
  disabled to change its lookahead.
* From the core cycle in which a write that enables channels takes effect,
  for ``7 + k`` cycles for ``k`` channels enabled by the write, and for at
  most ``7 + 2k`` cycles when messages are taken meanwhile (section 6).
* In the cycle in which the header of a data message is checked and in the
  two cycles after it, when its time is at most ``D + 3`` in the check cycle.
  This applies to every data message, whatever its class in section 7, and
  it is repeated in each cycle in which the message waits to be taken.

5. AHB-Lite slave
=================

The slave serves single word transfers. A transfer is taken when ``ahb_hsel``
and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY
transfers get a zero-wait OKAY response and have no effect. The responses are
listed in the following table. The size and alignment rows apply to ``ID``
too.

=============================================  ===========  ======================
Transfer                                       Wait states  Response
=============================================  ===========  ======================
access to ``ID``                               0            OKAY
access to a core register, core ready          1 to 16      OKAY
access to a core register, core in reset       1            ERROR
or not yet ready
``ahb_hsize`` other than 2                     1            ERROR
``ahb_haddr[1:0]`` not 0                       1            ERROR
unmapped address                               1            ERROR
any access taken while the slave is in reset   2 to 4       ERROR
(section 8)
=============================================  ===========  ======================

An ERROR response takes two cycles, as AHB-Lite requires. ``ahb_hresp`` is high
with ``ahb_hreadyout`` low in the first, and high with ``ahb_hreadyout`` high in
the second. An ERROR transfer changes no register.

A core register access crosses to ``core_clk`` in a four-phase handshake and
inserts wait states until the answer returns. Their number depends on the phase
of the two clocks. It is planned at about five, or about eight when the access
follows another at once, and must never exceed 16. A write has taken effect in
the core domain when its OKAY response is given, so a message whose input
handshake follows the response is checked against it. A read returns the value
of the core cycle in which the request was served.

6. Registers
============

The registers are 32-bit words at the byte offsets below. Bits that the table
does not name read 0 and ignore writes. A write to a read-only register gets
OKAY and changes nothing. All registers other than ``ID`` live in the core
domain and take their reset values at a core reset.

===========  ====================  ======  ============  =========================================
Offset       Name                  Access  Reset         Content
===========  ====================  ======  ============  =========================================
0x000        ``ID``                RO      0x544D5301    block identifier, answered in the fabric
                                                         domain
0x004        ``CONFIG``            RO      24            [5:0] ``CHANNELS``
0x010        ``DTIME_LO``          RO      0             [31:0] ``D[31:0]``
0x014        ``DTIME_HI``          RO      0             [15:0] ``D[47:32]``
0x018        ``ENABLE_TIME_LO``    RO      1             [31:0] bits 31:0 of ``max(D, R) + 1``
                                                         of the last write that enabled a
                                                         channel (below)
0x01C        ``ENABLE_TIME_HI``    RO      0             [15:0] bits 47:32 of the same value
0x020 + 4g   ``OCCUPANCYg``        RO      0             [8:0] undelivered data messages of group
                                                         ``g`` (0 to 3), from admission until
                                                         their slot is freed
0x040        ``ERR_KIND``          RC      0             [15:0] messages of kind 2 or 3
0x044        ``ERR_CHANNEL``       RC      0             [15:0] messages for a channel at or above
                                                         ``CHANNELS`` or disabled
0x048        ``ERR_ORDER``         RC      0             [15:0] messages below their channel's
                                                         horizon, late data excepted
0x04C        ``ERR_FAR``           RC      0             [15:0] messages at or beyond ``D + 2^22``
0x050        ``LATE``              RC      0             [15:0] data messages at or below ``D``
0x080        ``ENABLE0``           RW      0             [31:0] enables of channels 31 to 0
0x084        ``ENABLE1``           RW      0             [7:0] enables of channels 39 to 32
0x100 + 4c   ``LOOKAHEADc``        RW      1             [15:0] lookahead of channel ``c``
===========  ====================  ======  ============  =========================================

The access types behave as follows.

* RO registers return their value and ignore writes.
* RC registers are counters. A read returns the count and leaves it. A write of
  any data clears it. A counter saturates at 0xFFFF.
* ``ENABLE0`` and ``ENABLE1`` bits of channels at or above ``CHANNELS`` read 0
  and ignore writes.
* ``LOOKAHEADc`` exists for ``c`` below ``CHANNELS``. Other offsets in its range
  are unmapped. A write of 0 stores 1, and a write while channel ``c`` is
  enabled is ignored with an OKAY response.

``DTIME_LO`` and ``DTIME_HI`` are read in two transfers, and ``D`` may step
between them. Software that needs a consistent value reads ``DTIME_HI``,
``DTIME_LO`` and ``DTIME_HI`` again, and repeats if the two high halves differ.

Enabling channel ``c`` sets its horizon to ``max(D, R) + 1 + LOOKAHEADc``.
``R`` is the largest time of a message that the block has released for output
since its last core reset, or 0. A message counts in ``R`` from its release,
and at most four released messages wait for their output handshake at any
time. Late data counts with its key (section 7). From the core cycle in which
the write takes effect, no message is released and ``D`` holds, for ``7 + k``
cycles when the write enables ``k`` channels. Each message taken while the new
horizons are written adds one cycle, up to ``7 + 2k`` cycles in all. The
first legal message of a newly enabled channel therefore never leaves after
a message with a later time.

``R`` is not visible on the ports, so ``ENABLE_TIME`` gives the value
``max(D, R) + 1`` of the last write that enabled at least one channel. A read
after the OKAY of that write returns it, and the host must send the first
data message of each channel that the write enabled at or above
``ENABLE_TIME + LOOKAHEADc``. A message below that time counts in
``ERR_ORDER``, or in ``LATE`` for data at or below ``D``. A write that enables
no channel leaves ``ENABLE_TIME`` unchanged.

Disabling a channel makes its horizon unbounded. Its messages already accepted
are delivered normally while another channel stays enabled. While no channel
is enabled, no message is released and ``D`` holds, and stored messages wait
for the next enable or a core reset.

7. Message checks and errors
============================

Each message is checked once, in the order of the table below, and counts in
at most one class. ``D`` in these checks is the design time in the cycle in
which the message leaves the input register, normally the cycle after its
input handshake. While ``D`` steps, a message whose time lies within two of a
limit can therefore fall on either side of it.

=====  ================================  ===============  ================================
Order  Condition                         Counter          Outcome
=====  ================================  ===============  ================================
1      kind 2 or 3                       ``ERR_KIND``     dropped
2      channel at or above ``CHANNELS``  ``ERR_CHANNEL``  dropped
       or channel disabled
3      time at or beyond ``D + 2^22``    ``ERR_FAR``      dropped
4      data with time at or below ``D``  ``LATE``         delivered, keyed as ``D + 1``
5      data below the channel's horizon  ``ERR_ORDER``    delivered, keyed by its time
5      time advance below the channel's  ``ERR_ORDER``    ignored
       horizon
none   legal data                        none             delivered in time order
none   legal time advance                none             horizon raised
=====  ================================  ===============  ================================

A dropped message leaves no trace beyond its counter. It raises no horizon and
takes no slot. Each accepted message raises its channel's horizon to
``time + LOOKAHEADc`` if that is larger, so a rule break never lowers a
horizon. A time advance counted in ``ERR_ORDER`` leaves the horizon
unchanged. A time advance at or below ``D`` is always below its channel's
horizon and counts in ``ERR_ORDER``.

Late data is released as a message with time ``D + 1`` would be, once the
horizon of each enabled channel is above ``D + 1``, and its header is delivered
unchanged. Messages with later times may leave before it when they were
released before it arrived, or before its key reached ``Q`` at most three
cycles after its check. Data counted in ``ERR_ORDER`` is delivered as soon as
the release rules allow for its own time. Messages with later times may have
left before it, so its place in the output order is not checked.

8. Resets
=========

Each reset pin is synchronized to the clock of its domain on both edges. A
domain reset must be held for at least four cycles of its clock with the clock
running, because the domain resets synchronously. The two domains may be reset
alone or together, in any order.

Edges are counted below as rising edges of the domain clock after the pin
changes. The port handshake flops follow the pin at the third edge, and the
rest of the domain at the fourth. A pin that changes within the setup time of
an edge can add one edge to both.

A core reset alone discards all stored messages, refills the slot free maps,
clears the horizons, ``D`` and all core registers to their reset values, and
leaves the fabric domain running. The ports show it as listed below.

=====================  ==============================================================
Port                   During a core reset and until the core is ready
=====================  ==============================================================
``msg_in_ready``       low from the third ``core_clk`` rising edge after
                       ``core_rst_n`` falls
``msg_out_valid``      low from the same edge, and the message in the output register
                       is discarded
``dtime_valid``        low from the same edge, ``dtime_value`` 0 once the domain is
                       reset
AHB, ``ID``            OKAY, zero wait states
AHB, core registers    ERROR
=====================  ==============================================================

The handshake flops enter reset one cycle ahead of the rest of the domain and
stay low until the core is ready, so no port takes a transfer while the logic
behind it is in reset. A message taken before ``msg_in_ready`` falls is
discarded by the reset. An AHB access that is crossing when the core reset
arrives ends with OKAY or ERROR. Either way the register holds its reset value
afterwards.

For the core, the four cycles are counted as rising edges of ``core_clk`` with
``core_rst_n`` low, which at 800 and 200 MHz is one ``fabric_clk`` period. The
core stops being ready at the first edge of its domain reset and answers a
request that the reset cut at the first edge after the reset ends, and both
reach the AHB slave through synchronizers of equal length. With this length
the slave sees the core not ready first, or in the same cycle as the answer
when the crossing delays of the two paths differ, and it ends the transfer
with ERROR in either order. If ``fabric_clk`` is slower than a quarter of
``core_clk``, ``core_rst_n`` must be held low for at least one ``fabric_clk``
period.

The core is ready 16 ``core_clk`` cycles after its reset ends.
``msg_in_ready`` and ``dtime_valid`` then rise, and the AHB slave serves core
registers again once it has seen the ready state through its synchronizer. A
message offered in the first cycle in which ``msg_in_ready`` is high is taken
normally, and so is the first AHB access after the core is ready. Software can
poll ``CONFIG`` until it answers OKAY.

A fabric reset alone resets the AHB slave and its side of the crossing. The
core keeps running, with its messages, registers and counters unchanged. The
master must issue only IDLE transfers while ``fabric_rst_n`` is low. From the
third edge after the pin falls until the pin rises, ``ahb_hreadyout`` is high
and ``ahb_hresp`` is low, as AHB-Lite requires. Before that edge a data phase
that was open when the pin fell may still be stretched or answered. A register
write cut by the fabric reset leaves the register either unchanged or fully
written.

The slave is still in reset at the first three edges after ``fabric_rst_n``
rises. An address phase taken at one of them (``ahb_hsel`` and ``ahb_hready``
high, ``ahb_htrans`` NONSEQ or SEQ) is recorded, ``ahb_hreadyout`` is low from
that edge until the slave is out of reset, and the transfer then ends with the
two-cycle ERROR response. It changes no register, and a read of ``ID`` gets
ERROR too. An address phase taken at the fourth edge or later is served
normally, with a few more wait states if the core side is still finishing the
cut handshake.

With ``scan_mode`` at 1, both domain resets follow their pins directly, so
the reset takes effect at the first rising edge after the pin falls and ends
at the first edge after it rises. This makes the reset controllable in test.
``scan_mode`` is 0 in functional operation.

9. Host flow control
====================

The host must keep at most 255 undelivered data messages in each group. A data
message counts from its input handshake until its output handshake, and its
group is its channel modulo 4. Messages that the block drops (section 7) never
leave, so a host that counts them as undelivered stays on the safe side.
``OCCUPANCYg`` shows the count inside the block, which never exceeds the host's.
A data message is admitted in the cycle in which it leaves the input register,
and its slot is freed in its bank read cycle, one cycle after its merge
decision. ``OCCUPANCYg`` shows each admission and each freed slot of the group
two cycles after its cycle. It is status only, and admission does not depend
on it.

While 255 data messages of a group wait in the block and none of them has
been released, ``msg_in_ready`` is high at most in every other cycle, so other
messages still enter at half rate. It is high again in the cycle in which the
first of them rises on ``msg_out_valid``, unless another rule of section 3
holds it low. A data message for a group that already holds 255 is held at
the input, and ``msg_in_ready`` stays low until that group delivers. A host
that breaks the rule can stop the block, because the held message can stand
in front of the time advance that would release its group. A core reset
always recovers the block.

10. Latencies
=============

The latencies that can be observed at the ports are listed in the following
table. Cycle ``h`` ends with the ``core_clk`` edge of the input handshake, and
cycle ``o`` with the edge of an output handshake.

==============================================  ======================================
Event                                           Latency
==============================================  ======================================
time advance to release of a held head          decision at most at cycle ``h + 9``,
                                                or in the first cycle after the hold
                                                of an enable if that is later
time advance to ``msg_out_valid`` of that head  three cycles after the decision, with
                                                ``msg_out_ready`` high and no older
                                                eligible message
merge decision in cycle ``t``                   bank read at ``t + 1``, output register
                                                at ``t + 2``, ``msg_out_valid`` at
                                                ``t + 3``
``msg_out_ready`` low to output stalled         output holds at once, up to three
                                                messages wait in the skid
step of ``D``                                   at most one per cycle
time advance to the step of ``D`` that it       ``dtime_value`` shows the step at the
allows                                          latest in cycle ``h + 9``, when no
                                                other rule holds ``D``
output handshake in cycle ``o`` of the message  ``dtime_value`` shows the step in
that held ``D``                                 cycle ``o + 5``, when no other rule
                                                holds ``D``
enable of ``k`` channels by one write           no release and no step of ``D`` for
                                                ``7 + k`` cycles from the core cycle in
                                                which the write takes effect, at most
                                                ``7 + 2k`` with messages taken meanwhile
==============================================  ======================================

In each cycle ``dtime_value`` is below the horizon of each enabled channel
and below the time of each undelivered data message that was not late. This
is the rule that the testbench checks for ``D``.

11. Throughput
==============

The throughput goals are listed in the following table, in messages per 1,000
cycles over a steady window of at least 2,000 cycles, with ``msg_out_ready``
always high and the horizons far ahead.

===================  ====  =========================================
Figure               Goal  Traffic
===================  ====  =========================================
``spread_in_rate``   1000  four groups in rotation, rising times
``spread_out_rate``  1000  four groups in rotation, rising times
``single_in_rate``   500   one group
``single_out_rate``  500   one group
===================  ====  =========================================

The testbench prints each as ``FIGURE name value``. It also prints
``paired_out_rate`` and ``random_out_rate`` for groups in pairs and in random
order, which are about 667 and 800 and are reported beside the goals without a
bound.

12. Meeting requests
====================

The outcome wherever two requests meet on one address or resource is listed in
the following table. Where the order is free, the testbench accepts either.

=================================================  ====================================================
Case                                               Outcome
=================================================  ====================================================
equal times from channels of different groups      Order free. When both heads meet in one decision,
                                                   the base revision sends the lower heap index first
                                                   among heaps that can take a pop, and the ECO
                                                   revision rotates that priority (section 13).
equal times from channels of one group             Order free.
two messages of one channel with equal times       A rule break. The second counts in ``ERR_ORDER``.
                                                   Two data messages are both delivered, in either
                                                   order.
bank read and bank write in one cycle              The read wins and the write waits one cycle in the
                                                   write buffer. Not visible at the ports.
pop and insert of one heap                         One replace. Not visible at the ports.
AHB clear and a count of one counter in one cycle  The counter is cleared and the count of that cycle
                                                   is kept, so it reads 1.
AHB read and a count of one counter in one cycle   The read returns the value before the count.
count of a counter at 0xFFFF                       The counter stays at 0xFFFF.
``LOOKAHEAD`` write while the channel is enabled   Ignored, with an OKAY response.
``ENABLE`` and ``LOOKAHEAD`` written together      Impossible, because one access crosses at a time.
                                                   A lookahead written before the enable is used
                                                   for the new horizon, and one written after it is
                                                   ignored.
message checked in the cycle of the write that     The message sees the channel disabled and is
enables its channel                                dropped in ``ERR_CHANNEL``. The hub sends the
                                                   channel's first message after the enable's OKAY.
message checked in the cycle of the write that     The message sees the channel enabled and is
disables its channel                               accepted and delivered in order.
enable of a channel while ``D`` steps every cycle  ``D`` may step in the cycle of the write. From
                                                   the next cycle ``D`` holds and no message is
                                                   released (section 6).
time advance taken while new horizons are written  The time advance updates its horizon first, and
                                                   the fill waits one cycle. The latency bound of
                                                   section 10 holds, and the release it allows
                                                   waits for the end of the enable's hold.
last enabled channel disabled with messages        They wait for the next enable or a core reset.
stored                                             Messages already released leave normally.
message time within two of a check limit while     Either outcome of that check (section 7).
``D`` steps
=================================================  ====================================================

13. Revisions
=============

The block is built in a base revision and an ECO revision. Both have the same
ports, registers, message checks, latencies and throughput goals, and the rule
for ``D`` of section 4 holds in both. The ID register reads the same in both,
so software cannot tell them apart. They differ only in the order of messages
with equal times from different groups, which is free in both (section 12), so
a hub and an emulator that keep to this interface work with either. The
differences that can be seen at the ports are listed in the following table.

=============================================  =========================  ===============================
Case                                           Base revision              ECO revision
=============================================  =========================  ===============================
equal times of different groups whose heads    lowest group first among   among those whose heaps can
meet in one decision                           those whose heaps can pop  pop, the first counted upward
                                                                          from group ``k mod 4``, for the
                                                                          ``k``-th message sent after a
                                                                          core reset, counting from 0
first decision after a core reset              group 0 first              group 0 first
group whose head is of the oldest time and     may wait as long as lower  sent within four messages
whose heap can pop in each decision            groups offer that time
sustained equal times: the 18 channels of      260 or 261 per group per   333 per group per 1,000
groups 0 to 2 send one message each in         1,000 cycles, group 2      cycles, at most 11
channel order at one time, the time rises by   reaches 255 undelivered    undelivered in a group
one after each round, and the host waits
while the group of its next message holds
255 undelivered messages
(``+test=tie_priority``)
=============================================  =========================  ===============================

A heap cannot pop while it is busy with the pop of the previous decision or
starts an insert. This depends on traffic inside the block, so the hub cannot
predict the order of equal times in general. It can for a release of equal
heads while no message arrives, in which each decision after a pop passes over
the heap just popped. The emulator receives every message of one design cycle
before ``dtime_value`` passes that cycle, in either revision.
