Top through placement
=====================

Run P2 placed the top at commit bd3652f (``make place-top``, 2 min 56 s on
four threads, with synthesis), on the routed slice's views. The top's own
flops, all but the 26 of the clock sequencer, are scan flops on the internal
scan enable, stitched into 32 chains. Setup repair runs after detailed
placement. From ``3_place_summary.rpt``::

    cells 50256, SLVT 7321 (14.6%)
    cell area 7336.2 um2, 61.0% of the rows
    setup at slow: WNS 24.7 ps, TNS 0.0 ps
    hold at fast: WNS -0.4 ps, TNS -3.6 ps
    chains 32, flops 241 242 ... 242
    scan enable pins 7917, on the internal scan enable

The first try of this flow (before this run, with 16 top chains) needed
chains of 484 flops, above the 300 allowed, so the top now has 32 chains,
160 in all. That try also read -35.3 ps of setup in shift mode on
``recon_out``, whose stages the placer put near the west edge rather than at
one and two thirds of the width. Shift-mode timing was not reported in run
P2, and the recon stages are not yet held to their places by a region.
Clocks are ideal here; hold is left to the repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair (first try)
     - run P2
   * - setup WNS at SS, func
     - -164 ps on ``recon_out[200]``
     - +24.7 ps
   * - longest chain
     - 484 flops
     - 242 flops
