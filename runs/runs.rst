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
============  ==================  ===============  ========  ===========  ====  ========  =====  ========

Records:

* trial-1: the first full-size placement, in trial-1.rst.
