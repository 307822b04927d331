Top route 2: banks on the track pitch
=====================================

The first sign-off of the top (run 2a, the layout of commit ``9912489``) failed
its routing check with 264 faults and its LVS with 87 shorts. Every fault lay on
M6, V6 or M7 within 0.4 um of the south edge (y = 28.1 um) or the north edge
(y = 165.0 um) of ``u_bank1`` and ``u_bank2``, the rows where the banks' M5 pins
stand::

  fail rules/Short/M6: 76 ... _12800_ and _12804_ at 445.488 28.240 um ...
  fail rules/Lef58EolKeepOut/M6: 81 ... _12799_ and _12802_ at 445.472 28.160 um ...
  fail rules/Lef58CutSpacingTable/V6: 17 ... net14817 and net35886 at 326.512 164.752 um ...
  fail shorts: 131 shorts: _16519_ to _16535_ on M6 at 305.136 28.304 um ...

``u_bank0`` and ``u_bank3``, with the same pins, had none. Their origins were on
the 48 nm pitch of the M4 and M5 tracks (148.128 and 13.104 um), and those of
``u_bank1`` and ``u_bank2`` were not (269.316 and 390.504 um, three quarters of a
track off), because each bank stood a bank and a channel (121.188 um) east of the
one before. Their pins then lay between the top's M5 tracks, the router could reach
them only with vias from M6, and at a pin every 0.11 um the vias' M6 pads collided.
This was the cause of every stall of ``runs/top_route_1.rst`` as well.

Run 2b snaps the step between the bottom banks to the pitch (121.152 um, channels
of 11.964 um, the channel east of ``u_bank2`` 11.988 um).

=============================  ==============================  ==============================
figure                         run 2a                          run 2b
=============================  ==============================  ==============================
bank origins, x (um)           148.128, 269.316, 390.504       148.224, 269.376, 390.528
detailed route                 stalled near 150, stopped at    0 violations after 110 s
                               2,008 by the time limit
WNS / hold, own extraction     -5.8 / +1.5 ps                  0 / -5.6 ps
sign-off routing               264 faults, 131 shorts          see ``runs/signoff_1.rst``
=============================  ==============================  ==============================

Both runs end with 1,770 markers of the router between the ``fill_*``, ``miss_*``,
``xlat_*`` and ``inv_*`` pins and the notch of the die, which the router counts as
an obstruction (DRT-9950). They are not wiring faults, and the sign-off routing and
LVS checks of run 2a found none there.
