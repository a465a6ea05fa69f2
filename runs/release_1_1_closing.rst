Release 1.1: power, clock alignment and the final stage's check
===============================================================

The recording build of release 1.1 (runs 59 to 63, ``runs/release_1_1.rst``) left four items open:
the verifier's workload power 0.199 mW over release 1.0's, and with it both tops' power and levels;
the verifier 14.5 to 19.7 ps ahead of its boundary registers at FF; a balance check that only
printed; and the top's spare groups up to 108 um from a fix (design review, rows H1, H2, H3 and H6).
Runs 66 to 73 closed them. Each layout run is one call of the flow's make targets on the build
folder of the run before, so only the stages whose inputs changed ran again; every stage is pinned
to four threads.

Runs
----

=====  ==============================================================================================
Run    What it decided
=====  ==============================================================================================
66     The final stage with the balance stop, on run 64's final database: the verifier stood 16.5 ps
       ahead of its boundary registers at FF, over the 10 ps limit, and the stage stopped and removed
       its database.
67     The alignment stage on run 64's tree database, with the last stage's buffer tried from BUFx2
       to BUFx24 and in three threshold flavours: as tile 0's last stage they span -20.2 to -12.4 ps
       of gap at FF; the hold buffers (HB1 to HB4) add 22 to 46 ps, too much for a trim. The new
       stage then put every tile within 0.2 ps of its target and the verifier 1.0 ps from it.
68     The verifier built without the SDFHx4 from placement on: workload power 35.122 -> 34.889 mW
       against its goal of 34.923 mW, setup +31.8 ps and hold +4.2 ps (sign-off's slack, electrical
       and power groups). The top with per-partition targets and a setup margin of 20 ps: routed
       gaps at FF -2.8 to +6.0 ps, flat setup -8.2 ps at SS at ``cand_ready``.
69     The top with a setup margin of 35 ps: flat setup -1.1 ps at SS, same path.
70     The top with a setup margin of 45 ps: flat setup +6.3 ps; the sign-off's timing groups pass.
       The top's own workload power is 8.606 mW, which with the ECO tile of run 61 and the verifier
       of run 68 comes to 146.375 mW against the ECO top's goal of 146.326 mW.
71     Every level built without the SDFHx4 from placement on. The tile placed and built its tree
       anew with 200 clock buffers against 178, which took 0.148 mW more; its flops took 0.038 mW
       less, and its workload power rose from 25.668 to 25.784 mW, over its goal of 25.720 mW.
72     The tile and the ECO built without the SDFHx4 from global route on, the 84 x4
       flops of placement and the tree stage made x3 there and the tree left as built: tile 25.625 mW, setup +17.5 ps, hold +3.9 ps.
       The ECO changes 799 + 256 + its resized and moved cells, and its frozen check passes with the
       exceptions named anew (256 removed, 30 moved). The top's final stage first stopped on the
       tiles standing 12.6 and 13.1 ps behind their boundary registers; with the late side judged by
       the earliest input change (41.9 ps or more against 33 ps) it passed. Flat timing: setup
       +17.1 ps at SS, hold +5.1 ps at FF. The top's own power is 8.603 mW.
73     Run 72's final stage with a tile budget of 35 ps in place of 20: tiles 0 and 1, whose inputs
       change 47.4 and 41.9 ps after their clock against 48 ps, stopped it.
=====  ==============================================================================================

Causes and fixes
----------------

Verifier power. Read per instance against release 1.0 built again, the verifier's spare flops and
clock gates took 0.063 mW, its clock tree 0.091 mW more and its flops 0.046 mW more. The flops' rise
came from the global route's repair, which had made 431 flops SDFHx4 against 352 in release 1.0;
the SDFHx4's clock pin draws 1.69 uW on the workload against 1.18 uW for the SDFHx1, SDFHx2 and
SDFHx3. The verifier's repairs no longer take it. The tile's x4 flops came from placement (74) and its
tree stage (84 by global route, run 72), and barring them there rebuilt the tile's tree at a cost greater than the flops' gain (run 71), so the
other partitions swap them at global route, after the tree.

Alignment. The verifier took no whole stage in run 64, so it kept the gap that the tree had left.
Each partition now has its own target, and the last two stages are trimmed to it.

Final stage. A check of every gap within 10 ps on both sides stopped run 72 on tiles whose inputs
still met their budget: a partition behind its boundary registers takes hold from its inputs, not
from its outputs. The stage now judges a partition ahead by the 10 ps on which the output budget
rests, and a partition behind by its earliest input change.

Top spares. Fourteen groups in place of eleven keep every free core point within 73.4 um of a group,
under the 80 um that a spare BUFx2 can drive.

What went unchecked
-------------------

- Runs 66 to 73 ran the sign-off's groups named above and the project's flat timing, not whole
  sign-off runs; the recording build that follows runs them whole.
- The routed closure of the alignment moved from 11.7 to 27.6 ps at the tiles between runs 70 and 72
  of the same scripts. The top's setup repairs, which may move the clock tree a little, are the likely
  cause; it has not been traced path by path.
- The power figures of the levels are read one level at a time; the tops' power with partitions is
  the sum that the sign-off forms in a whole run, estimated here from the level runs.
