Slice through placement
=======================

Run P1 took the slice from RTL through detailed placement at commit 54e5d20
(``make BUILD=build/flow check-floorplan``, 44 s on four threads). The
floorplan check passed every item::

    PASS  utilization: 55.3% of the core at the floorplan, target 54 +- 3
    PASS  sram column west: 3 SRAMs in orientation FN
    PASS  sram column east: 3 SRAMs in orientation N
    PASS  pin edges: 262 pred_* pins north, the others south
    PASS  slvt share: 2554 of 18420 cells, 13.9% (at most 32%)
    PASS  chain lengths: 207 to 208 flops, at most 300
    PASS  scan enable: 3315 scan enable pins on scan_en

Placed timing at the slow corner with ideal clocks: WNS 0, TNS 0, worst
slack +16.9 ps. The worst path is the Hadamard cost adder of pass two, a
ripple of 22 full adders::

    u_pass_two.group_sum[1][1] -> u_pass_two.tile_cost[17]
    arrival 916.2 ps, required 933.0 ps, slack +16.9 ps

The pass-one adder tree follows at +20.3 ps. These are the paths to watch
after the clock tree, where real clock skew replaces the ideal clocks. Hold
was not judged at this stage.
