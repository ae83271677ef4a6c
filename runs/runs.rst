..
   ----------------------------------------------------------------------
   runs.rst                  table of flow runs
   ----------------------------------------------------------------------

================
Butterwort-MC runs
================

The following table lists every flow run that decided something. Slack is at the SS corner
with the aged derate (1.113 late) and 38 ps of setup uncertainty, in ps. Overflow is the
placer's routing estimate (share of tiles). Area is the synthesized cell area including the
nine macros. No run has reached detailed routing, so there is no DRC count yet.

============  ==================  ===============  ========  ===========  ====  ========  =====  ========
Run           Stage reached       WNS (ps)         TNS (ns)  Hold (ps)    Ovfl  DRC       Cells  Area um2
============  ==================  ===============  ========  ===========  ====  ========  =====  ========
synth-1       synthesis           n/a              n/a       n/a          n/a   n/a       90048  13316
trial-1       global placement    -510             -1227     not judged   12%   not run   90048  13398
ci-1          global placement    not timed        n/a       not judged   n/a   not run   86607  13000
============  ==================  ===============  ========  ===========  ====  ========  =====  ========

Run ci-1 is ``make ci`` (``.ci/run`` with an empty HOME) on a clean clone of commit ``a7a1500``,
in the flow variant ``ci`` without timing-driven placement. It took 27 minutes and passed
its checks (ci-flow, the early sign-off run and the floorplan and scan check); its chains held
8 x 1,309 to 1,310 and 1 x 208 flops, 10,684 in all. Its cell count comes from the control RTL of
that commit, which differs from trial-1's. Area is rounded as the synthesis report prints it.

Records:

* trial-1: the first full-size placement, in trial-1.rst.
