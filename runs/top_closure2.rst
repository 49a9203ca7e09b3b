Top closure, second round
=========================

This round works the misses of run T10 at their causes: the prediction
inputs of the south row and the constraints of shift, hold in shift into
the AXI domain, the slew limit, the placement of the recon stages and the
order of the north edge. Each run below starts from the RTL and the slice of
run R5 (commit 003c47b, the slice identical to the byte in every run), at
eight threads unless noted. Setup is at SS and hold at FF, both modes, from
the flow's own reports.

Runs
----

======  ========  ==========================================  =======================================
run     commit    change                                      result, stage reached
======  ========  ==========================================  =======================================
T12     32522fb   north edge grouped port by port; recon      stopped at global route: overflow 35,961
                  stages in regions at x = 113 and 318 um;    against 12,932 in run T9; setup
                  setup repair without the hold delay         -247.3 ps on ``recon_out`` before
                  cells; slew and load margins                repair, -84.4 after; hold -52.8 ps on
                                                              ``recon_middle`` not mended
T13     6fcf9f8   both modes in the repairs; recon regions    stopped after the tree: setup -464.3 ps
                  at the spine's ends; shift tap repeated     before repair, -338.5 after
T14     6fcf9f8,  as T13 without regions, four threads        after the tree -91.6 ps before repair;
        no                                                    stopped by a fault in the tap's
        regions                                               repeaters (fixed in 003c47b)
T15     003c47b   as T14, eight threads                       AXI domain 179 ps after the core at SS
                                                              in shift; SLVT 37.1% after the tree;
                                                              at global route setup -180.0 ps
                                                              (``u_slice3/pred_valid``) and hold
                                                              -114.7 ps not mended; stopped
T16     b457c6e   tap repeaters taken out; chain file         see below
                  reordered from the placed copy
======  ========  ==========================================  =======================================
