.. ---------------------------------------------------------------------------
.. 26-release-2.3-eco-route.rst : release 2.3, eco route over the capture SRAMs
.. ---------------------------------------------------------------------------

=====================================================
Run 26: release 2.3, eco route over the capture SRAMs
=====================================================

1. Cause
========

Release 2.3 mends six defects of release 2.2's RTL (Design Review, section
6). The first whole ``make signoff`` of the mended RTL, from a clean clone
of commit 0387181, stopped in the eco stage after 528 s. The stage's
detailed route ended four rounds with violations left, and extraction then
refused the layout.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 309.
   Violations left: 144 Metal Spacing on TopMetal1, 69 Short on Metal5, 56 Short on TopMetal1, ...
     18 at ( 276.06 346.40 ) - ( 280.62 359.50 ): more nets than tracks
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks
   (most over u_trainer.g_capture\[2\].u_capture_ram.u_macro) ...
   [ERROR RCX-0577] 83 faults of the layout; no parasitics are kept.

The nets in the violations are the inputs and outputs of the capture
SRAMs and the hold buffers that the eco stage adds to them, 1,655 buffers
for 120 endpoints. Over an SRAM these nets can only take Metal5 and
TopMetal1 between the grid's straps. The route stage before it had closed
with no violation, and a trial layout of the mends before the byte
receiver's stale framing had closed the eco route too, so the stage sat
at the edge of what fits over those SRAMs.

2. Trials
=========

Each trial reran the eco stage alone on the same routed database (the
main checkout's build, same netlist).

==========================================  ==================================================
Eco stage                                   Result
==========================================  ==================================================
As in release 2.2                           309 violations left, extraction refused (83
                                            faults)
Further calls from the wires left           309, then 73 and 55: the violations moved between
                                            capture SRAMs 1 and 2; 16 faults
Further calls with wires off the tracks     the same counts, 55 left
Metal5 and TopMetal1 capacity halved over   closed in the first call (1,337 to 0 in nine
the four capture SRAMs for the stage's      iterations); slow setup +0.138 ns, fast hold
incremental global route                    +0.131 ns, 1,663 cells added
==========================================  ==================================================

The last is the fix (``flow/eco.tcl``, commit 74f96e0). The loop of
further calls stays for a route that still ends with violations, and the
final count of the check-only route remains the judge.

3. RTL found wrong on this layout
=================================

A timing report of the trial layout with the timer's clear arcs enabled
(``sta_preset_clear_arcs_enabled``) showed that mend E5a, as committed in
039f37c, still let the port reset's clear of the request word reach the
trainer registers within the edge that samples them: -1.476 ns of setup
from ``u_core_reset_sync`` through ``core_address_q``'s clear pin to
SCRATCH bit 2, and -0.234 ns of hold to the read data. The timer of the
flow and of the sign-off command follows no path through a clear pin, so
neither had seen it. The whole run of 74f96e0 was stopped in its layout
stages, and commit 2233e6a clears ``bridge_req`` synchronously and leaves
the address and data to ``rst_core_n`` (record of run 27).

4. Not checked
==============

The trials ran on the main checkout's build, not on a clean clone, and no
sign-off check ran on them.
