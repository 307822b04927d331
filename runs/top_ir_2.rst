Top IR 2: the banks' supply straps
==================================

Sign-off 2 read a static drop of 2.77% on VDD at ``u_bank3`` and 3.15% on VSS at
``u_bank2``, against the top's share of 2.5% (record ``signoff_2``). In its drop map
every point above 2.5% lay at the middle nodes of the banks' M5 supply pins, where
the analysis draws a bank's current. The top's own cells read at most 2.23% and
1.42%, and the hub's macros 2.15% and 1.36%, so the top's mesh was not the cause.
The excess lay along the banks' 0.12 um M5 straps, at 0.463 ohm per square in
sign-off (3.86 ohm/um). The path along them, inside a bank's outline, held about
1.4 points of the top's drop on VDD and 2.0 on VSS, and the top's mesh and bumps
added about 1.2 to 1.4 points.

Fix
---

The straps are the bank's own, so we widened them to 0.312 um, a width of the M5
width table (0.216 and 0.312 are its entries around 0.25), with the pitch of
4.32 um and the 0.072 um gap between VSS and VDD kept. That is 1.48 ohm/um, 2.6
times less. The VDD straps keep their centres, and the VSS straps moved 0.192 um
west. A pair now blocks 18 of the 90 M5 tracks of each pitch, against 10.

The bank routed again from its power stage with no violation. Its global route
ended with 41 gcell edges over the adjusted capacity by 42 tracks, all of them with
free tracks. Its wire length rose 1.5%. The top was synthesized again against the
bank's new views and laid out from scratch.

Results
-------

The bank's own run (``--only ir,power,lvs``) counted 71.03 mW. The top's IR check
(``--only ir``) counted each bank at that figure.

===========================  =======  =======  ==============================
case                         VDD      VSS      worst at
===========================  =======  =======  ==============================
before, 0.12 um straps       2.77%    3.15%    ``u_bank3``, ``u_bank2``
after, 0.312 um straps       2.18%    1.73%    top cell in the west strip,
                                               ``u_bank2``
banks alone, after           1.62%    1.73%    ``u_bank3``, ``u_bank2``
bank's own run, before       0.34%    0.33%    the tag macro
bank's own run, after        0.25%    0.24%    the tag macro
===========================  =======  =======  ==============================

::

  pass drop/VDD: 2.1847 % (at most 2.5), 15.3 mV at _45725_ (11.61, 101.25)
  pass drop/VSS: 1.7296 % (at most 2.5), 12.1 mV at u_bank2 (440.751, 108.572)

The bank met timing in sign-off (``--only timing``) at +56.8 ps of setup and
+9.75 ps of hold (+59.0 and +7.1 before).

The top's new layout missed setup in sign-off by 7.2 ps on 69 ``fill_data`` input
paths through six or seven hold delay cells, which the layout tool read 18 ps
better than sign-off. The top's routed repair stage now keeps 25 ps of setup
margin in place of 10, and on the same layout gave +5.1 ps of setup and +9.25 ps
of hold in sign-off (``--only slack,electrical``).

Not run, open
-------------

These runs judged IR, power, LVS and timing only. The full sign-off of both levels
runs in the release run. The worst VDD point is now a top cell in the west strip,
more than 35 um from the nearest VDD bump, which read 2.23% before the change as
well, so the margin on VDD is 0.32 points. At the final revision's bank power the
banks alone would read about 1.75% and 1.87% (scaled, not run).
