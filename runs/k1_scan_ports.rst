=============================================
Run k1: constraints of the scan ports in func
=============================================

Sign-off run s1 failed ``constrained`` and ``exceptions`` on the ``func``
constraints. The scan ports had no delays in ``func``, and the two false paths
that were meant to cover them matched no path.

.. code-block:: text

   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 11 more
   fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/tms_func.sdc:27, set_false_path at constraints/tms_func.sdc:28

1. Cause and fix
================

A false path from a port with no input delay matches nothing, because the
port starts no timed path. The statement behind the false paths was also not
true in full. With ``scan_en`` low the SI pins still have their setup and
hold checks, and ``scan_out`` repeats a functional register.

The ``func`` constraints now give ``scan_in[0]`` to ``scan_in[14]`` and
``scan_out[0]`` to ``scan_out[14]`` the budgets of the message ports
(450 ps in, 500 ps out, minimum 0, against the mean ``core_clk`` arrival),
and ``scan_in[15]`` and ``scan_out[15]`` 2,000 ps against ``fabric_clk``.
The false paths are gone. The ``shift`` budgets of 4 ns stay as the limits
give them. Every stage from placement reads the new constraints, so the
``scan_in`` hold paths are repaired by the flow (record h1).

2. Result
=========

The early sign-off run of the clean-clone CI run on commit ``465f19b``
(placed database, ideal clocks) passed both checks with the new constraints.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 189 s
   PASS  constrained  19 of 19 items passed, 190 s

No whole sign-off run has judged them on a routed database yet.

3. Not checked
==============

- The ``func`` budgets of the scan ports are a choice of this block, since the
  limits give the scan ports budgets in ``shift`` only. The integration notes
  state them.
