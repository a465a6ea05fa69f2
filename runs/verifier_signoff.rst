Verifier sign-off
=================

The first whole sign-off run of the verifier (``signoff run signoff/verifier.toml -j 4 --record``)
judged the routed database of run 12 and ended at 14:29 in ``SIGNOFF FAIL``. Every check passed
but two:

.. code-block:: text

   FAIL   electrical  port_buffers: 22 ports meet logic with no buffer or pad between:
                      sts_line_data[0], sts_line_data[10], ... and 17 more
   ERROR  mutants     with no mutant on, run test=frames does not pass on the RTL as Yosys reads it:
                      candidate record 0: expected 811722e4..., got 812f05e0...

========================================  ===========
Figure                                    Value
========================================  ===========
Setup slack, func at SS                   +17.5 ps
Hold slack, func at FF                    +11.2 ps
Power                                     34.9 mW
IR drop                                   0.57%
Coverage                                  98.7% lines, 97.6% branches
DRC markers outside the stock rules       0
========================================  ===========

The ``rtl`` and ``gatesim`` checks passed, so synthesis read the histogram bank as the testbench
does. The line-table read leaves the verifier through logic, and placement buffered only the
inputs; it now buffers the verifier's outputs too (``PORT_BUFFERS_verifier`` in the Makefile). A
placement with that setting (14:32) met timing at +14.5 ps. The mutant flow's own reading of the
bank's variable part select lost every update outside byte 0, which made the candidate's period
23.5 instead of 11.5625; the bank now writes through constant byte indices, and all testbench runs
pass on it. Neither fix has been through a new routed database and sign-off run yet.
