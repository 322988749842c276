signoff-final: both revisions from a clean checkout
===================================================

``make signoff`` on a clean clone of commit 10ba29b, with an empty build
folder, rebuilt revision A from the RTL to GDS, ran the ECO of revision B on
it, and ran the sign-off command and the own checks on both. It took 40
minutes on this machine (15 cores), most of it in the two DRC runs. The
figures equal those of signoff-a3 and revb-eco, and the record check found
every main figure within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift four-state clock-skew topmetal2
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    own checks passed: scan-shift four-state clock-skew topmetal2
    exit 0
