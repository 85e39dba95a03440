=========================================
r12: CI Beside the Top's Detailed Routing
=========================================

``.ci/run`` was run on a clean clone of commit f1c1639 with an empty home
folder, while the top's detailed routing (r10) ran on ten threads. It passed
in 18 minutes 11 seconds (exit 0).

The machine's free memory fell to 95 MB three minutes in. The kernel killed
the top's router first (28.8 GB resident), and then two Yosys processes of
the mutant proofs (16.8 and 20.1 GB). The mutant check treats a killed proof
as it did in r08 and r11, so CI still passed, but the routing run was lost
58 minutes in.

================================  ==========================================
Process                           Resident memory when killed
================================  ==========================================
Top detailed routing (OpenROAD)   28.8 GB
Mutant proof (Yosys)              16.8 GB
Mutant proof (Yosys)              20.1 GB
================================  ==========================================

The top's detailed routing and a CI run, or a whole sign-off run of the
slice, cannot share the machine's 48 GB. The top is routed alone from now
on.
