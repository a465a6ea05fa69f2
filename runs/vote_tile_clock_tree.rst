Vote tile clock tree: LVT buffers
=================================

The first clock tree of the vote tile was built from RVT buffers (``BUFx4`` to ``BUFx12``, root
``BUFx12``), with the clock wires priced on M5. It reached every register with an insertion delay
of 349 to 365 ps at the slow corner, six levels deep, with 16 ps of skew.

Failing paths
-------------

After the constraints were read again against the tree's mean arrival, setup repair ended at
-25.1 ps with a total of -3369 ps. Almost every failing path started at a port:

.. code-block:: text

   register                    start        slack  skew   launch  logic  buffer  wire
   u_positions.coeff_sin       tile_id[0]   -24.8  -48.4  700.0   142.0  53.6    26.2
   u_issue.u_queue.storage[3]  tile_id[0]   -19.8  -49.8  700.0   163.6  44.3    7.1
   g_pos_queue[2]...count      rst_n        -18.5  -50.5  700.0   24.0   133.3   46.7
   u_lanes.rho_value           product_dx   -5.5   -31.1  98.7    769.0  0.0     47.3

Diagnosis
---------

A port's outside delay counts from the clock arrival of the register nearest the mean, taken late
(5% over), while the capturing register's arrival is taken early (5% under), and the two share no
clock path for pessimism removal. Each port path therefore loses about a tenth of the insertion
delay, 48 to 51 ps here, on top of the 30 ps of uncertainty. The register-to-register paths lose
only the part below their common branch point.

Fix
---

The tree is built from LVT buffers (``BUFx8`` to ``BUFx24``, root ``BUFx24``) with the leaf slew
aim raised from 50 to 60 ps, which leaves the clock pins under 60 ps at the typical corner. The
registers keep RVT. The plan gives clock buffers RVT, and this is the one place where timing needs
the faster flavour. The 213 LVT clock buffers add no SLVT cells.

=========================================  ===========  ===========
Figure (slow corner, placed wires)         RVT tree     LVT tree
=========================================  ===========  ===========
Insertion delay (ps)                       349 to 365   238 to 247
Skew at the tree (ps)                      16.2         8.9
Largest clock slew at a register (ps)      49.2         54.0
Setup WNS before repair (ps)               -41.5        -9.5
Setup TNS before repair (ps)               -3921        -38.3
Setup WNS after repair (ps)                -25.1        +1.7
Hold buffers after repair                  771          771
=========================================  ===========  ===========

The LVT figures come from the RTL that landed between the two runs (35,910 cells at synthesis
against 36,089), whose placed slack was 0 ps instead of -8 ps, so the gain is not all the tree's.
A one-stage trial on the same placement gave -38.9 ps before repair with RVT and -25.7 ps with LVT
(TNS -4063 against -781), which isolates the tree.

Later RTL
---------

``tile_id`` then reached the coefficient registers of ``u_positions`` and the lane queues through
about 140 ps of logic without a register at the port, and was the worst port path at every stage.
The RTL registers it now. The worst setup paths at sign-off still start at ports (``pos_ready``
into the position queues' pointers, +16.0 ps at SS), since every port path pays the derate on the
tree at both its ends.
