============================
Second attempt at routing
============================

Placement of commit 8d3d093 (binning SRAM column, seven delay cells a step),
the quad clock tree of ``runs/clock_tree.rst``, hold repair in shift and
capture, then global and detailed routing, in a build folder of its own. Global
route ran at commit 08ff2ee and detailed route at commit d9e980d, both with
14 threads.

Test-mode hold
--------------

::

    shift:    Found 117 endpoints with hold violations.  (worst -443.3 ps)  Inserted 299 hold buffers.
    capture:  Found 54 endpoints with hold violations.   (worst -56.0 ps)   Inserted 73 hold buffers.

Global route
------------

Pin access took about 4 minutes, and the eight overflow iterations about a
minute each::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              892976        395944           44.34%             4 /  0 / 51
    M3             1258600        787450           62.57%             0 /  4 / 10
    M4              967923        412206           42.59%             5 /  1 / 131
    M5             1090182        579756           53.18%             1 /  3 / 12
    M6              832144        351253           42.21%             3 /  0 / 111
    M7              842042        229742           27.28%             0 /  3 / 21
    Total          5883867       2756351           46.85%            13 / 11 / 336
    global route: 211 congested gcells

At global-route parasitics the worst setup slack was -380.8 ps and the TNS
-42.3 ns at SS, and hold -25.2 ps. The worst setup endpoints at placement
parasitics on the same database are the ``scan_out`` ports (up to -350.5 ps),
through the hold buffers that the shift repair put on them (see
``runs/clock_tree.rst``); the rest was not broken down.

Three runs of the stage were lost on the way, each fixed in the flow:

* ``repair_design`` on global-route parasitics ran 34 minutes without
  finishing its first pass over 83,379 nets; the stage no longer repairs
  timing (commit a6bf26b).
* ``repair_antennas`` found no diode (``GRT-0246``) and left no global routes,
  so the next ``estimate_parasitics -global_routing`` stopped with
  ``EST-0005``. The kit has no antenna rules, so the stage no longer calls it
  (commit 08ff2ee).
* ``detailed_route`` stopped at once with ``DRT-0509``: it no longer takes
  ``-bottom_routing_layer``; the layers come from ``set_routing_layers``
  (commit d9e980d).

Detailed route
--------------

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 28494 violations.
    [INFO DRT-0199]   Number of violations = 42338.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 31418 violations.

The first pass took about 17 minutes at 14 threads and 19 GB. The run was
still in its second pass when the session's runs were stopped, so there is
no routed database, no GDS and no sign-off run yet. The global route database
of this attempt is the starting point of the next one.
