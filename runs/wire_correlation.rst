======================================
Wire estimate against extraction
======================================

Before routing, every repair in the flow works on ``estimate_parasitics
-placement``, which prices a net by its Steiner length at one capacitance and
one resistance per um (``set_wire_rc``). On the third routing attempt the
placement estimate read a worst setup slack of -15.2 ps at SS, global route
-145.3 ps and extraction -150.6 ps, with a TNS of -0.23, -33.0 and -93 ns. So
the repairs at placement and at the tree aimed at a design that routing did
not build.

We read the third attempt's finished database (commit 30d3136) once with the
placement estimate and once with its extracted SPEF, in one session at SS,
with ``scripts/wire_correlation.tcl``, and summarised the two dumps with
``scripts/wire_correlation.py`` (``make wire-correlation``). The sample is
every clock net and every twentieth routed signal net. Length is the Steiner
length the estimate used, so each figure is what ``set_wire_rc`` would need
to give the extracted value::

    class          nets  mean um  C est  C ext fF/um  ratio  R ext ohm/um
    clock  all     3061     15.1  0.172        0.196   1.14          49.7
    clock  long      31    148.6  0.172        0.217   1.26          23.3
    clock  mid      998     35.2  0.172        0.196   1.14          54.3
    clock  short   2032      3.1  0.172        0.184   1.07          71.4
    signal all     3932     18.2  0.173        0.213   1.23          37.7
    signal long     208    105.0  0.173        0.223   1.29          29.2
    signal mid      944     41.6  0.173        0.212   1.22          36.7
    signal short   2780      3.7  0.173        0.194   1.12          61.2
    worst 200 extracted endpoints: 49 among the placement's worst 400
    extracted less estimated slack on those: mean -112.4 ps, median -110.7, range -158.3 to -88.7
    worst slack: estimate -15.2 ps, extracted -150.6 ps

Signal wires carry 23% more capacitance than the platform's 0.173 fF/um
estimate, 29% more on nets over 80 um, which are the ones that set the
critical paths. Their resistance is close to the estimate's 32 ohm/um on long
nets (29) and higher on short ones, where the vias down to the pins count.
Clock wires had been estimated with M5's values (19 ohm/um), where the tree's
trunk runs, but most of the tree's length is in leaf and cluster nets that
reach the pins on the lower layers, and those read 54 ohm/um.

Capacitance alone does not account for 110 ps on the worst endpoints. The
worst path of the sign-off run shows the rest:

.. list-table:: Worst path, ``skid_head[0]`` to ``tbuf_wr_data[199]``, SS
   :header-rows: 1

   * - figure
     - placement estimate
     - extracted
   * - load of the last mux gate (``AOI21x1``)
     - 10.1 fF
     - 23.9 fF
   * - its output slew and delay
     - 167.5 ps, 81.2 ps
     - 379.3 ps, 161.4 ps
   * - setup time at the port register
     - 62.4 ps
     - 88.3 ps
   * - slack
     - +42.5 ps
     - -150.6 ps

One net, routed at more than twice its Steiner length, took 190 ps of the
difference through its own delay, its slew and the flop's setup time. A per
um correction cannot foresee a detour like that, so the repairs keep a margin.

Fix
===

``flow/setup.tcl`` now sets the signal estimate to 0.22 fF/um and 35 ohm/um
and the clock estimate to 0.196 fF/um and 50 ohm/um. Setup repair keeps 10 ps
of margin at placement and 20 ps at the tree, hold repair 15 ps at the tree
and in the test modes. The worst class above also had an RTL cause (one head
pointer selecting 512 mux bits across four slices), which the fourth attempt
removes. Whether the estimate now tracks extraction is judged on the fourth
attempt's database with the same two scripts.
