==========================
Fifth attempt at routing
==========================

A build of commit 642c8f3 from an empty folder, with the clock wires
estimated at the trunk's extracted 23 ohm/um (the fourth attempt's 50 ohm/um
had inflated the tree and the hold repair), the M5 strap offset of the new
power grid and the SI crossing bounds in ``func``. It did not get past the
tree stage.

Synthesis, scan and the floorplan repeated the fourth attempt (66,129 cells,
54.08% starting utilization). Placement closed setup to +9.7 ps at SS at 57%
utilization. The tree stage's first latency balance round read::

    latency balance: target 396.0 ps at SS, latest sink 396.0 ps, delays at 826 nodes

against about 500 ps in the fourth attempt, close to the 394.4 ps that the
third attempt extracted. The second round then ran for over 50 minutes on
one core without finishing, where the fourth attempt's whole tree stage had
taken 19.

Cause
=====

A stack sample showed the time in ``sta::Tag::to_string`` sorting the pins of
an exception. The balance reads each clock pin's arrival from its path tags,
and OpenSTA writes a tag out with the pin list of every exception the tag
belongs to. Commit f167aa6 had turned the SI exceptions into ``-from
[get_clocks core_clk] -to <19,000 SI pins>``, so every ``core_clk`` tag now
belonged to one. On the fourth attempt's tree database one clock pin's tags
took 83 ms, about 26 minutes for the 19,000 sinks of one round. Reading the
SDC again with the tree built, as the tree stage does for the port budgets,
did not finish in 15 minutes either, since the budgets' reference registers
are found the same way and the SI exceptions came first in ``func.sdc``.

Fix
===

Commit 787e2a1 moves the SI block after the port budgets (a reread with the
tree built then takes 108 s, and a full timing update 21 s), and the tree
stage and the clock report read the SDC for its clocks and case analysis with
the exception commands stubbed out. The tree stage reads it whole once the
tree is built, as before. The build was stopped and has not been run again
with the fix. The tree build alone (``CTS_TREE_ONLY=1``) on the same placement
with commit 787e2a1 then finished in under six minutes, four threads::

    latency balance: target 396.0 ps at SS, latest sink 396.0 ps, delays at 826 nodes
    latency balance: target 396.0 ps at SS, latest sink 391.5 ps, delays at 723 nodes
    latency balance: target 396.0 ps at SS, latest sink 399.0 ps, delays at 520 nodes
    latency balance: target 442.8 ps at SS, latest sink 315.3 ps, delays at 6 nodes
    latency balance: target 442.8 ps at SS, latest sink 409.3 ps, delays at 3 nodes
    latency balance: target 442.8 ps at SS, latest sink 439.8 ps, delays at 10 nodes
    real	5m46.975s

The last three lines are the APB tree. With 396 to 399 ps at placement
estimates the tree is already past the 350 ps target before routing, so the
insertion class needs a change in the tree's structure, not only a better
estimate.
