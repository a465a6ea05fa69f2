Top long-net drivers and repeaters
==================================

The top's route stage drove every net over 150 um from a BUFx24, because one net of the first
release build broke the slew limit at sign-off (``remap4494/B``, 0.3323 ns against 0.32 ns). That
net ran 195 um from a BUFx8 in the south band over tile 1 to the channel under the verifier. The
rule made 125 drivers BUFx24 in release 1.0, whether or not a repeater could have stood on the net.

Cause
-----

Measured against the rows, nearly every long net of release 1.0 has no room for a repeater. A net
is long when its pins span 140 um or more, the most that a BUFx8 repeater drives within the
repairs' slew margin (Eggplant-FPD plan, section Sizes and margins). A north-south run through its
pins that has no row within 20 um on either side for 140 um or more can take no repeater there.
On the release's global route, 135 of the 136 long nets cross a tile between the south band and
the channel under the verifier or the notch band, 115 of them over tile 1 and most between
x = 135 and 155 um. The tile row leaves 186.8 um without a row, more than any driver can take
within the margin. Only one long net, the configuration bit ``cfg_cy[5]``, which runs 156.8 um
along the south band to all four tile ports, could take a repeater, and the old rule had made its
driver a BUFx24 instead.

Fix
---

The route stage plans the long nets inside its incremental global route, where the blanket rule
stood. A net that crosses a partition out of reach of a row keeps a buffer of x16 or more, and a
weaker buffer is made a BUFx24 of its own flavour. A net driven from a port, a partition pin or a
cell other than a buffer is printed and left as it is. Every other long net is cut by BUFx8
repeaters. Each stands at the near edge of the farthest group of sinks that fits under the span,
on the nearest row within 20 um. The settings are in the top's make settings beside the span, and
the stage now ends with the worst slews and the slack of every scene on extracted wires.

.. code-block:: text

   repeaters: _07320_ crosses a partition from CKINVDCx20_ASAP7_75t_R, left as it is
   repeaters: net4629 crosses a partition from INVx13_ASAP7_75t_SL, left as it is
   repeaters: 135 nets cross a partition with 140 um or more out of reach of a row; 133 strong drivers, 125 of them made BUFx24
   repeaters: net2997 cut into 2 parts
   repeaters: other nets of 140 um or more 1, repeaters planned 1

Results
-------

Run 48 rebuilt the top from its detailed route to the merged GDS (``make layout-eggplant_fpd
THREADS=4``), on the global route and partitions of release 1.0. Two more calls, after changes to
a comment and to the printed lines of the plan, wrote the same routed and final DEF. Runs 47 and
49 are the sign-off's electrical group alone (``signoff run signoff/eggplant_fpd.toml -j 4 --only
electrical``) on the release 1.0 layout and on run 48, and run 50 is its slack group alone on run
48, each in a folder of its own. The router's figures before come
from the route stage's new report, run in a session of its own on the release 1.0 routed
database.

==================================================  ===========================  ===========================
Figure                                              Release 1.0                  Planned (run 48)
==================================================  ===========================  ===========================
Nets crossing a partition out of reach of a row     135                          135
Strong drivers on them (BUFx16f or BUFx24)          132                          133
Drivers made BUFx24 by the route stage              125                          125
Repeaters planned                                   0                            1
Router, worst slew func SS (margin)                 239.2 ps (80.8 ps)           245.3 ps (74.7 ps)
Sign-off, worst slew func SS (margin)               0.2886 ns (31.4 ps), run 47  0.2810 ns (39.0 ps), run 49
Router, setup func SS at the end of routing         +39.6 ps                     +39.0 ps
Router, hold func FF at the end of routing          +14.4 ps                     +14.4 ps
Sign-off, setup and hold                            +49.2 ps, +14.5 ps, run 45   +49.1 ps, +14.5 ps, run 50
==================================================  ===========================  ===========================

The release counts 132 strong drivers because the old rule passed over ``scan_out[9]``, whose only
sink is a port, and left its BUFx5. The new rule counts the port and makes that driver a BUFx24.
The final database reads the same slack as the end of routing (+39.0 ps setup at SS, +14.4 ps hold
at FF), and the partitions' registers are clocked within 20.3 ps of the top's (20.6 ps before).

.. code-block:: text

   run 47: slew/func/SS  0 pins over; worst _28977_/A1 0.2886 ns (at most 0.32)
   run 49: slew/func/SS  0 pins over; worst rebuffer2153/A 0.281 ns (at most 0.32)

Both sign-off readings are crossings of tile 1 from a BUFx24. A crossing's slew follows its
neighbours on M7, so it moves with each route (``_28977_/A1`` read 0.2159 ns in run 49). The router's worst slew in both builds is ``ctl_clear`` of tile port 0 on a 128 um
net of the south band from a BUFx3, which lies under the span and is left to the repairs. The
worst setup path in both builds ends in the result queue (``out_data[99]``), which the plan does
not touch. It moved by 0.6 ps (0.3 ps later data, 0.2 ps earlier clock) with the new route.

Open and unchecked
------------------

- Only the electrical and slack groups of sign-off ran on run 48. DRC, LVS, IR drop, levels, the
  record and the mutants were not run again, the top with the ECO tile was not rebuilt, and flat
  timing was not run on the new top. The top's recorded setup slack (0.04917 ns) and cell area
  now differ a little from run 48's, which a release run compares.
- The slew model is fitted to one net of release 1.0, and its driver term does not count the
  driver's input slew.
- The span assumes a BUFx8 driver, so a shorter net from a weaker buffer (the BUFx3 above) is held
  only by the repairs' slew margin.
- A crossing whose driver stands more than 20 um from the run over the partition is only printed.
  No such net occurred, and the repeater split has run on one net of five pins alone.
