=====================================================
First attempt at routing: rebuild, trees and overflow
=====================================================

The whole flow was rebuilt on a fresh build folder at commit c6caf96 (RTL of
commit abc702e), with ``scan_en`` and ``test_mode`` now buffered at placement
and two new stages that repair hold in the shift and capture modes. It was
stopped in global routing, which overflowed.

Placement
---------

With the case analysis lifted for one ``repair_design``, the two test nets got
buffer trees::

    test_mode: input1341 drives 16 pins after repair
    scan_en: input709 drives 36 pins after repair

Setup after repair at placement parasitics: WNS +0.4 ps, TNS 0 at SS, 27,575
um2 of cells (56%). Hold before the tree: -6.3 ps with ideal clocks.

Clock tree
----------

The structured tree of commit a274aaf, unchanged. ``scripts/clock_report.tcl``
on its database gave::

    func SS: 19567 sinks, insertion min 325.4 max 461.0 mean 413.2 ps, skew 135.6 ps
    func FF: 19567 sinks, insertion min 198.3 max 292.4 mean 244.1 ps, skew 94.1 ps
    shift SS group 0: 4212 sinks, arrivals 261.4 to 649.4 ps, spread 387.9 ps
    shift SS group 3: 5272 sinks, arrivals 2008.9 to 2461.2 ps, spread 452.3 ps
    FAIL shift SS spacing group 2 to 3: 173.1 ps (limit 200)
    FAIL shift FF spacing group 0 to 1: 138.2 ps (limit 200)
    FAIL shift FF spacing group 1 to 2: 106.1 ps (limit 200)
    FAIL shift FF spacing group 2 to 3: 47.7 ps (limit 200)

The arrivals include the SDC's 5% early and late derates. After repair the
stage read WNS -86.3 ps and TNS -0.68 ns at SS, all on clock-gate enables
(``u_bin_packer.u_lines_high.u_input_gate.u_icg/ENA`` the worst), with 6,325
hold buffers and 58% utilization.

Group 0's spread of 388 ps at SS comes from the APB flops, which hang from
group 0 in the test modes through their own clock mux and tree, about 390 ps
earlier than the core flops of group 0 at FF. It shows at once in the shift
hold repair::

    Found 149 endpoints with hold violations.   (worst -568.7 ps at SS)
    scan_out[14] (output)  required 1021.2  actual 452.5  slack -568.7
    st_snapshot[88]$_SDFFE_PP0P_/SI            slack -280.5

``scan_out[14]`` is driven by an APB flop clocked at 150 ps (FF), while the
port budget counts from the mean arrival of the scan-port registers, 543 ps,
and group 0 chain segments pass from core flops into early APB flops. Hold
repair inserted 1,934 buffers in shift and 934 in capture (75 endpoints,
worst -246.2 ps). The cure is a tree that balances the APB flops against group
0, not buffers; review row R10 stays open until then.

The spread of the other groups at FF (128 to 227 ps with derates) is larger
than the 50 ps that six delay cells left above the 200 ps spacing, so the step
went to seven cells in commit bfb1cfa (294 ps at FF, 616 ps at SS).

Global route
------------

Pin access took 6 minutes. Global routing then spent its time in the extra
iterations that remove overflow, and a second session with two iterations
gave the picture::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              895647        382135           42.67%             6 /  0 / 2251
    M3             1259789        770512           61.16%             1 /  3 / 41
    M4              970029        400422           41.28%             8 /  0 / 6818
    M5             1091623        556735           51.00%             0 /  6 / 51
    M6              832144        334738           40.23%             6 /  0 / 2817
    M7              842042        211194           25.08%             1 /  5 / 26
    Total          5891274       2655736           45.08%            22 / 14 / 12004

Overall usage is 45%, but nearly all overflow lies in one block of about
50 x 80 um, over and east of the second binning SRAM (x = 100 to 150 um,
y = 110 to 190 um), on the horizontal layers. The nets named there are almost
all ``u_bin_packer.high_wd``, ``low_wd``, ``high_rd`` and ``low_rd``. The two
64x256 macros faced each other across a 15 um channel, so 1,044 pins opened
into it and the traffic to and from the stream engine in the east had to cross
the east macro on M6, the only horizontal layer left over it.

Fix
---

Commit bfb1cfa faced both binning macros east: the high half toward the open
band and the stream engine, the low half into a 30 um channel open to the
south, and placement became routability-driven. Global route with two
iterations on that placement still overflowed by 5,900 (M4 2,716, M6 1,800,
M2 1,268), again over the east macro. Of the 400 nets named there most, with
or without a name of their own, belonged to the west macro's wrapper
(``u_bin_packer.u_lines_high``), whose traffic now crossed the east macro.

Commit 8d3d093 stacks the two macros in a column 30 um from the west end of
the north band, both facing east, so each has its own rows toward the packer
and the stream engine. Two iterations on the new global placement::

    M2              913591        380441           41.64%             3 /  0 / 102
    M4              967923        378421           39.10%             3 /  0 / 123
    M6              832144        337124           40.51%             5 /  0 / 193
    Total          5904482       2605713           44.13%            11 /  5 / 493

The rest lies in the strip between the lower binning macro and the staging
row at the west end.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup WNS at placement (SS)
     - +0.4 ps
   * - setup WNS after the tree (SS)
     - -86.3 ps
   * - hold buffers, func / shift / capture
     - 6,325 / 1,934 / 934
   * - global route overflow, two iterations
     - 12,004 facing pair; 5,900 both east; 493 column
