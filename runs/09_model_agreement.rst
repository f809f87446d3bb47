.. ============================================================================
   09_model_agreement.rst : cycle model against the RTL on both workloads
   ============================================================================

=========================================
Run 09: cycle model against the RTL bench
=========================================

1. Result
=========

The cycle model model/throughput.py now gives the RTL's cycle count exactly on
both workloads. On the stress workload ``reach`` it counts 37,703 cycles, as
the bench does. Its prediction for the new sustained workload, 1.541 samples
per cycle in 33,318 cycles, was committed with the workload (commit aa310d1)
before the workload's first run on the RTL. The bench then printed::

    FIGURE samples_per_cycle 1.541
    FIGURE cycles 33318
    FIGURE reach_samples_per_cycle 0.499
    FIGURE reach_cycles 37703

2. Cause
========

The model of commit 646b161 described the tile tracker as it was before run
06. It fetched whole windows, kept no tile of the current reach and replaced
by last use. It also took the pass order from the queue rule computed ahead,
without the queue's timing, used fill buffers of two entries where the RTL
has four, and started a burst one cycle after a miss, without the address
stages. It gave 0.260 samples per cycle on the first workload where the RTL
gave 0.499.

3. Fix
======

The model now steps every unit by its registers. Within a cycle it forms the
combinational terms in the RTL's order (sampler hand-off, grant and fill
writes, tracker choice, fetch) and then loads all registers. It follows:

* the queue's five-stage batch choice, group order, waiting count and the
  refill of an entry one cycle after it leaves;
* the sampler's walk, point and stage registers, the two-bin window, and
  window moves with their recompute cycle;
* the arbiter's oldest quad, its first partner free of conflicts and the
  reservation of banks by urgent fills;
* the tracker's registered inputs and choice, one fetch request every two
  cycles, the kept reach, the victim classes and the pairwise recency;
* the five address stages, the read address slice, 100 cycles to the first
  beat, the read slice, four-entry fill buffers with urgency after 8 cycles,
  and a slot made ready only after its last write.

The output FIFO is left out, because both runs hold ``bin_tready`` high.

4. Figures
==========

The figures before and after the change are listed below. The model of
commit 646b161 ran on the first workload only, which is now the reach case.

=========================  ===================  ===================  ===================  ==========
Workload                   Model, 646b161       Model, now           RTL bench            Difference
=========================  ===================  ===================  ===================  ==========
reach, 48 ROIs             0.260 (72,498 cyc.)  0.499 (37,703 cyc.)  0.499 (37,703 cyc.)  0 cycles
workload, 131 ROIs         not modelled         1.541 (33,318 cyc.)  1.541 (33,318 cyc.)  0 cycles
=========================  ===================  ===================  ===================  ==========

A scratch monitor in a copy of the bench split the RTL's cycles by what
stopped the grant. The model's split is set beside it below. The monitor
counts the eight cycles between the last grant and the last bin as cycles
between passes, and the model does not, which is the only difference.

=============================  ==========  ==========  ==========  ==========
Cycles and events              workload    workload    reach       reach
                               model       RTL         model       RTL
=============================  ==========  ==========  ==========  ==========
two samples granted            24,375      24,375      8,505       8,505
one sample granted             2,602       2,602       1,806       1,806
pass change                    1,586       1,594       590         598
window move                    16          16          1,096       1,096
tile not ready                 4,478       4,478       25,494      25,494
bank held by an urgent fill    254         254         205         205
tile fetches                   93          93          310         310
window moves                   4           4           274         274
batches                        41          41          26          26
=============================  ==========  ==========  ==========  ==========

5. Commands
===========

The model figures come from ``python3 model/throughput.py``, which runs both
workloads, and the earlier model's from the same command on a checkout of
commit 646b161. The RTL figures come from the bench's ``+test=workload`` and
``+test=reach`` runs, built in the simulator that the sign-off uses from
tb/, rtl/, sim/fakeram_256x64.v and a behavioural model of the kit's clock
gate. Both bench runs ended with ``BENCH PASS``, and no reference bin
differed.

The prediction was blind only in part. While the bench's reading of the new
case files was written, the bench ran once on a draft of the workload files,
from an earlier state of the generator, and printed 1.569 samples per cycle.
That figure was not used in the model, and the committed files differ from
that draft.

6. Not run
==========

The stall split of the RTL comes from a scratch monitor that is not part of
the repository, so only the ``FIGURE`` lines can be reproduced from it. The
bench copy was taken before later edits to the testbench that did not touch
the workload and reach runs. The model has no output back-pressure, random
memory latency, interleaved bursts, error responses, commits or resets, so
its figures hold only for the conditions of these two runs. Gate-level
simulation and the sign-off's bench stage were not run for this record.
