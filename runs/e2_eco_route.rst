=============================================
Run e2: shorts from the ECO route
=============================================

The ECO stage routes only the nets that its edits touch and keeps every other
wire of the routed database. Its first use for a slew repair (commit
``65c2560``) left 11 shorts in the GDS of run f4's rebuilt final database,
which sign-off run s5 found in ``lvs``. The ECO revision, routed the same way,
had 47. The router itself reported 0 markers in both, so the shorts were
invisible to the flow.

1. Cause
========

The route session holds each untouched net as a special net, so that the
router treats its wires as fixed metal and neither rips them up nor copies
them into every work unit. The router reads the special wires of a special
net, but never its ordinary wire. The held nets kept their shapes in ordinary
wires, so the router saw their pins and no metal at all, drew the touched nets
across them, and checked the result against nothing. Every short lay where a
rerouted net crossed a held one on the same layer.

With the held shapes made visible (trials t1 and t2), ``lvs`` passed, but
sign-off run s7 on t2's database failed ``routing`` on one corner spacing on
M2 between a rerouted net and a held one.

.. code-block:: text

   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: group[3].bank.high.rd_out[16] and net9684 at 221.233 6.921 um

The router checks corner spacing only between ordinary nets, and then only
where it routes one of them. In trial t5, routing the held net again in a
second round, with its neighbours still held, moved the same miss to M4
against a third net.

2. Fix
======

For the route, each held net's shapes are copied into one special wire of the
net (segments as boxes, vias as vias), and the copies are removed once the
route is written back. The ordinary wire stays detached and is attached
again, as before. A box that is odd on both sides grows by one database unit,
because the router takes a special segment's width from its narrow side.

After the route, a session of its own runs the router's rule check
(``check_drc``) in boxes round the routed nets with every wire in place. Where
a marker lies between a routed net and another, the next round routes both
nets again from the routed database, and every net with metal within 2 µm of
the marker stays an ordinary routed net for that round, so that the router
checks corner spacing against it. There are at most three rounds, and each
route attempt stops after 8 passes.

Trial t6 left every net with metal near the touched nets' guides as an
ordinary net from the start (10,244 nets). Its first pass ran at a tenth
every minute and a half, so it was stopped, and only the nets beside a marker
are left free now.

On the ECO revision, the router's own markers after its first attempt were
11 shorts on M2 against held metal over the new cells. Releasing the held
nets of those markers within the route session, with their wires removed and
their stored guides given back, stopped the next attempt with DRT-0218 (a
guide not connected to the design, net ``net7714``). The session now releases
held nets only for DRT-1231, and the rounds of the rule check deal with the
markers. A round whose route stops is tried once more with only the touched
nets of its markers routed again, and if that stops as well, the previous
round's route stays and its markers are counted.

The repair in the stage now also bars the flow's barred cells and Vt
flavours. In trial t1, design repair buffered a long net with HB1xp67 (a
delay cell), and extraction then read two pins over the slew limit.

3. Result
=========

Trials t1 to t9 ran the ECO stage on run f4's routed database. Trial t9 is
the stage as committed, and its database went on into the base revision's
final database (run f4b).

.. code-block:: text

   eco_route: 89842 nets held with 1716046 shapes, 22 to route, 0 beside the markers left free
   eco_route: marker Corner Spacing between group\[3\].bank.high.rd_out\[16\], net9684 at (221.2250, 6.9120) - (221.2420, 6.9300) on Layer M2
   eco_route: round 1, 1 markers after the route
   eco_route: 89595 nets held with 1709206 shapes, 23 to route, 246 beside the markers left free
   eco_route: round 2, 0 markers after the route

The following table compares the trials that ran to the end.

==========================================  ==============  ======  =======  =======
Item                                        s5 (withdrawn)  t1      t2       t9
==========================================  ==============  ======  =======  =======
Held metal seen by the router               no              yes     yes      yes
Rule check and second round                 no              no      no       yes
Nets routed again                           17              21      22       23
Router markers                              0               0       0        0
Shorts in the GDS (``lvs``)                 11              0       0        0 (s8)
Corner spacing misses (``routing``)         -               -       1 (s7)   0 (s8)
Slew pins over 0.32 ns at SS, extracted     0               2       0        0
Setup at SS, extracted (ps)                 +18.6           +18.6   +18.6    +18.6
Hold at FF, extracted (ps)                  +0.1            +3.2    +3.2     +3.2
Route time (s)                              303             292     271      1,089
==========================================  ==============  ======  =======  =======

For t1, ``signoff run signoff/tms.toml --only lvs`` on its GDS passed 7 of 7
items. Whole sign-off run s7 judged t2's final database and s8 that of t9.

4. Not checked
==============

- Trial t1's GDS was judged by ``lvs`` alone.
- Whether the router misses other rules against special metal was not
  searched. The rule check after the route covers the boxes round the routed
  nets only.
