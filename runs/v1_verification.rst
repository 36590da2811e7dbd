================================
Verification gaps of run s1
================================

Sign-off run s1, the whole sign-off of run f2, passed its logic checks with
gaps. The rtl check left 717 compare points to random cycles, and four
mutants survived the testbench. This record gives the cause of each gap and
what followed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 622 s
           note: survivor 23 (all): rtl/tms_slot_alloc.sv:123: bit 211 of a constant inverted in 'fill ? found_onehot : '0', in the logic of group[2].slots.free_map (Yosys's $mux, pin A, bit 211 of 256)
           note: survivor 90 (control): rtl/tms_ingress.sv:240: ingress.load_index stuck at 0 as the condition of 'buffer_first <= load_index;', in the logic of ingress.buffer_first
           note: survivor 92 (control): rtl/tms_regs.sv:75: regs.busy stuck at 0 in '~busy', in the logic of regs.start
           note: survivor 107 (control): rtl/tms_regs.sv:102: regs.cross_error stuck at 0
   PASS  rtl          7 of 7 items passed, 1755 s
           note: behind [[retimed]], and never changed in the random cycles: after_entry[114], after_entry[115], after_entry[116], after_entry[117], after_entry[118] and 365 more
           note: not a full proof: 717 of 44688 compare points rest on 20000 random cycles (group[3].heap.ram_level[6].medium_ram.memory.ram/raddr_in[0], ...)

1. Register names through synthesis
===================================

The rtl check pairs registers of the RTL and the netlist by name. In run f2,
synthesis renamed two groups of registers, and the points that they feed fell
back on random cycles.

- ``fsm`` recoded the two-bit ``ahb.phase`` register to one-hot, so the
  netlist held ``ahb.phase[1]`` to ``ahb.phase[3]`` and an unnamed flop where
  the RTL holds ``ahb.phase[0]`` and ``ahb.phase[1]``. 71 AHB compare points
  (``ahb_hrdata``, ``ahb_hresp``, ``ahb.cross_wdata``, ``ahb.cross_word`` and
  others) were left to random cycles.
- ``memory -nomap`` inside ``synth`` widened the heap stage arrays
  (``stage_pair``, ``stage_run``, ``stage_node``, ``stage_carry`` and others,
  declared ``[1:7]``) to one word in heaps 0, 1 and 3, so their flops were
  named ``stage_pair[0][N]`` in place of ``stage_pair[d][b]``. Heap 2 kept
  the names of each word. Two bits of heap 3 then had no partner, and 358
  points of heap 3 and ``after_entry[114]`` to ``after_entry[151]`` were left
  to random cycles.

Of the 717 points of s1, 429 stood behind these unmatched registers, 253 were
registers that the proof left undecided (the heaps' ``smaller_bits``,
``horizon.lookup_current`` and others) and 35 were undecided macro inputs.

From commit ``ba3801b``, ``flow/synth.tcl`` runs the coarse steps of
``synth`` one by one, without ``fsm`` and with ``memory -nomap -nowiden``,
and ``signoff/tms.toml`` has no ``[[retimed]]`` table. The netlists were
compared as listed in the following table. Cells are counted after
synthesis, and the unwired WNS is that of OpenROAD on the synthesized netlist
at SS with ideal clocks and no wires. The
rtl check of s1 ran on its final database. The others ran on the scan-stage
database of each netlist, linked as the final database.

====================================  ======  ===========  ==============  ================  ============
Netlist                               Cells   Unwired WNS  Points on       Registers proved  Macro inputs
                                                           random cycles                     proved
====================================  ======  ===========  ==============  ================  ============
Frozen RTL, script of run f2          76,855  +94.6 ps     717 of 44,688   13,087 of 13,769  3,085 of 3,120
Frozen RTL, ``-nowiden`` only         76,756  +98.9 ps     366 of 44,694   13,438 of 13,771  3,087 of 3,120
Frozen RTL, script of ``ba3801b``     77,083  +67.2 ps     38 of 44,697    13,734 of 13,772  3,120 of 3,120
RTL of ``7a7f9b5``, script of f2      77,238  +108.3 ps    not run         not run           not run
RTL of ``7a7f9b5``, ``ba3801b``       77,511  +131.6 ps    38 of 44,844    13,783 of 13,821  3,120 of 3,120
====================================  ======  ===========  ==============  ================  ============

The change matches every register by name, and no register remains only in
the RTL or only in the netlist (4 and 6 in s1). It maps to 228 more cells on
the frozen RTL and 273 more (0.35%) on the RTL of ``7a7f9b5``. The generic
cell count falls by 38, because the phase register keeps its two bits, so the
extra cells come from the mapper. Any change to the mapper's input moves the
mapped count by a few tenths of a percent and the unwired WNS by tens of
picoseconds, and the ``-nowiden`` variant alone went from +108.3 to +64.7 ps
on the RTL of ``7a7f9b5``. The change was not taken through placement.

.. code-block:: text

   signoff run signoff/tms.toml -D variant=h-names --only rtl -j 3 --out build/h-names-so-now
   PASS  rtl          7 of 7 items passed, 566 s
           note: not a full proof: 38 of 44844 compare points rest on 20000 random cycles (group[0].heap.ins_entry[0], ...)

The 38 points left are next states in the ingress write buffer and insert
queues and in the heaps' insert entry, as the following table shows. All of
them depend on the choice of the buffered entry that is written and queued
(``source``, from ``buffer_first`` and the targets), which was not analysed
further.

===================================  ==============
Registers                            Points
===================================  ==============
``ingress.queue[0..3].entry``        9, 6, 6 and 3
``ingress.buffer_data``              4
``ingress.buffer_channel``           2
``group[0..3].heap.ins_entry``       3, 2, 2 and 1
===================================  ==============

As before, 24 write data bits of the low payload macro of group 3 are X in
the RTL's random cycles and are not compared.

2. Mutants 92 and 90
====================

Mutant 92 drops ``~busy`` from ``start`` in ``tms_regs``, and mutant 90 sticks
the condition ``~stays[0]`` of ``buffer_first <= load_index`` in
``tms_ingress`` so that the branch is always taken. Both are control mutants,
and neither had been shown to change an output. ``scripts/mutant_equiv.sh`` now
decides such a case. It applies the mutant as a patch from ``tests/cases/`` to
a copy of ``rtl/``, reads the original and the changed module with
``read_slang -G CHANNELS=24``, and runs two steps.

1. A bounded search of 12 cycles from the all-zero state, the mutant check's
   own start, on a miter of the two modules (``sat -seq 24 -prove trigger 0
   -set-init-zero`` after ``clk2fflogic``). A difference fails the check,
   names the outputs and writes a trace.
2. An induction proof over the signals paired by name (``equiv_make``,
   ``equiv_simple -seq 4``, ``equiv_induct -seq 4``,
   ``equiv_status -assert``).

A search or proof that does not finish (2,400 s and 1,800 s), an open pair, a
patch that does not apply or changes nothing, or a missing tool also fails
the check. The search, and only the search, can be held to the module's
environment. For ``tms_ingress``, the bank read is never high in two cycles
running (a heap pops at most every second cycle), ``core_ready`` is 1, the
resets and ``test_enable`` are 0, and the message bits 56 to 255 and time
bits 6 to 47 are 0.

The first run took both mutants, with a search limit of 1,200 s. The limit
was then raised, because the search of mutant 90 took 1,016 s.

.. code-block:: text

   make check-mutant-equiv BUILD=build/h-names
   FAIL mutant_equiv mutant_90_buffer_first: outputs differ after 8 clock cycles from the all-zero state (write_data write_slot), trace in .../mutant-equiv/mutant_90/difference.vcd
   mutant_equiv mutant_92_start_busy: no difference in 12 cycles from the all-zero state
   PASS mutant_equiv mutant_92_start_busy: tms_regs equal to the original, 719 signal pairs proved by induction

Mutant 92 is equal to the original, with 719 signal pairs proved. The proof
rests on ``request_fresh`` being 0 whenever ``busy`` is 1. A start needs
``request``, so in the cycle after it ``busy`` is 1 and ``request_fresh`` is
0, and the dropped ``~busy`` never decides ``start``.
``make check-mutant-equiv`` now runs mutant 92 alone.

The bad input is ``tests/cases/mutant_stale_error.patch``, which answers a
stale request without ERROR. ``make check-mutant-equiv-case`` requires that
the check report a difference at ``cross_error``, and it is part of
``make check-cases``. It was rejected in 17 s.

.. code-block:: text

   FAIL mutant_equiv mutant_stale_error: outputs differ after 6 clock cycles from the all-zero state (cross_error), trace in .../cases/mutant-equiv/difference.vcd
   check-mutant-equiv-case: the stale answer without ERROR was found

Mutant 90 does not preserve the function of ``tms_ingress``. It differs from
the original only when both write buffer entries stay. Entry 1 is loaded
while entry 0 stays, with a new message of the same group, so entry 0 is the
older one and ``buffer_first`` is 0. A bank read in the next cycle keeps both
entries. The original then holds ``buffer_first`` at 0 while the mutant sets
it to 1, so in the cycle after that the younger message is written to the
bank and queued for the heap first. In the trace of the search, bank 3 is
read in cycles 7 and 9, and the two messages go to slots 0x0d and 0x39 in
cycles 8 and 10, in the opposite order to the original. A second search with
another legal read pattern found the same kind of swap in bank 2. Mutant 90
has therefore left the list of ``make check-mutant-equiv`` and gets a
directed test, which is being added to the testbench. The test sends three
or more messages of one group back to back with different times, so that one
of them waits behind a bank read, and checks the order and timing at
``msg_out``. Equal times of one group are order-free by the interface
(section 12), so a test on those cannot catch the mutant.

Mutant 90 test: see the bench commit

3. Mutant 107 and the minimum core reset length
===============================================

Mutant 107 holds ``regs.cross_error`` at 0. The AHB slave reads that flag
only when it takes the core's answer while it is still waiting for it, and
the core sets the flag only for a stale request, which is one still pending
when the core leaves reset. The RTL gives the order of events at the slave.

- ``core_ready`` is cleared at the first ``core_clk`` edge with the domain
  reset high.
- The stale answer (``cross_ack`` with ``cross_error``) is registered at the
  first edge after the domain reset falls.
- The answer therefore follows the fall of ``core_ready`` by R ``core_clk``
  cycles, where R is the number of edges with the domain reset high.
  ``tms_reset_sync`` delays both edges of the pin by the same three flops, so
  R is the number of rising edges that see ``core_rst_n`` low.
- Both signals cross into ``fabric_clk`` through equal two-flop ``tms_sync``
  stages. When R cycles of ``core_clk`` last at least one ``fabric_clk``
  period, that is R of 4 or more at 800 and 200 MHz, a ``fabric_clk`` edge
  samples the low ``core_ready`` strictly before the answer. The slave then
  ends the transfer with ERROR on the not-ready state and never reads the
  flag.

With R of 3 or less, both can arrive in the same fabric cycle and the slave
takes the answer. The original answers ERROR through ``cross_error``, and the
mutant answers OKAY with old read data. The original ends such a transfer with
ERROR for any reset length, so the length decides whether the mutant can be
seen, not the function. With exactly four edges and a metastable first
synchronizer stage, the slave can still see both in one cycle, and it then
answers ERROR.

A zero-delay Icarus simulation of ``tms_ahb_slave``, ``tms_regs``,
``tms_sync`` and two ``tms_reset_sync`` confirmed the bound. A read of word 4
was cut by a core reset whose pin fell at a random time 0 to 12 ns after the
address phase and stayed low over N rising edges of ``core_clk``, 400 times
for each N. The testbench of this simulation is not kept in the repository.
The stale answers that the slave took while waiting are counted in the
following table.

==========================  ===  ==  ==  ==  ==  ==
Rising edges with pin low   1    2   3   4   5   6
==========================  ===  ==  ==  ==  ==  ==
Stale answers taken (400)   113  78  38  0   0   0
==========================  ===  ==  ==  ==  ==  ==

The testbench resets the core for four cycles or longer, so mutant 107
survives. The interface now states the minimum core reset of four
``core_clk`` rising edges with its reason (section 8), and a test with a
shorter reset would break that rule. Mutant 107 therefore stays a survivor.

4. Mutants 23 and 5
===================

Mutant 23 inverts bit 211 of the fill constant of group 2's slot free map,
so bank 2 loses slot 211 and keeps 255 slots. The test ``full`` already
filled each group to 255, and the mutant showed only as ``msg_in_ready``
coming back later at the limit. The new test ``full_group`` keeps group 2 at
exactly 255 undelivered messages within the host rule, and checks that
``msg_in_ready`` is high in the cycle in which a message of the full group
rises on ``msg_out_valid`` (interface, section 9). The test passes on the
RTL, and on a copy of the RTL with mutant 23 it fails as follows.

.. code-block:: text

   BENCH FAIL group at its limit: msg_in_ready low in 150 of 299 cycles in which msg_out_valid rose

On the RTL itself the count is 0 of 299. In the mutant run on the RTL of
commit ``7a7f9b5`` (``signoff run signoff/tms.toml -D variant=base --only
mutants``), mutant 23 was caught by ``test=full,full_group,seed=6``, and
mutant 5 of the ``all`` draw survived.

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: survivor 5 (all): rtl/tms_min_stage.sv:97: dtime.queue_stage[1].minimum.tree.level[0].node[1].take_right stuck at 0 as the condition of 'take_right ? level_value[l][2*i+1] : level_value[l][2*i]', in the logic of dtime.queue_stage[1].minimum.tree.level_value

Mutant 5 sticks ``take_right`` of the group 1 queue minimum in ``dtime`` at 0.
Before the fill change of commit ``7a7f9b5`` it was caught by
``test=latency,enable_stream,seed=8``. Ingress is now blocked for a shorter
time during the enable fills, which moved the timing of the stream, so with
the clock phases of seed 8 the late message no longer lands as the fourth
queue entry. On a copy of the RTL with the mutant, seeds 1, 2, 3, 4, 5 and 7
catch it, and seeds 6 and 8 do not. The seed was not changed to catch it. A
directed test that places late data as the fourth queued entry of a group
while ``D`` steps is being written.

Mutant 5 test: see the bench commit

5. Results
==========

The gaps of s1 stand as listed in the following table.

=========================  ======================  ======================
Figure                     s1 (frozen RTL)         RTL of ``7a7f9b5``
=========================  ======================  ======================
rtl points on random       717 of 44,688           38 of 44,844
cycles
Mutants caught, all        29 of 30                29 of 30
Mutants caught, control    17 of 20                17 of 20
Survivors                  23, 90, 92, 107         5, 90, 92, 107
=========================  ======================  ======================

The state of each survivor is given in the following table.

========  ==========================================  ================================
Mutant    State                                       Covered by
========  ==========================================  ================================
23        caught                                      ``test=full,full_group,seed=6``
92        equal to the original ``tms_regs``          ``make check-mutant-equiv``
90        changes the write order in ``tms_ingress``  directed test, being added
107       hidden by the minimum core reset length     interface, section 8
5         missed by the run of seed 8                 directed test, being written
========  ==========================================  ================================

6. Not checked
==============

- Mutant 90 at the block's ports. Whether the swap shows at ``msg_out``
  depends on the heap's insert order and was not simulated.
- The induction proof of mutant 90, which did not finish in 900 s in a first
  attempt. The check stops at the difference of the search anyway.
- The environment of the ``tms_ingress`` search, which is taken from the RTL
  and the interface, not from a proof of the heap.
- Mutant 107 with metastability. The simulation has zero delay.
- The synthesis change through placement, repair and routing. Its timing is
  that of the unwired netlist only.
- Why the proof leaves the 38 remaining points undecided.
- No whole sign-off run was made for this record.
