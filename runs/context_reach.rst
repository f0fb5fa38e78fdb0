..
   ==========================================================================
   context_reach.rst
   Bad context banks reached from reset
   ==========================================================================

====================================
Bad context banks reached from reset
====================================

1 Cause
=======

The hold proofs of the context refuse every bad bank, but nine of the ten
bad copies ended UNKNOWN (*Clock gating of 2.0*, section 2). Their base case
passed to step 3 and only the induction step failed, so they showed that the
proof does not go through, not that the missed load can happen after a
reset. Only ``window`` failed with a trace.

2 Check
=======

Each bank now has a bounded check from reset (``context_reach.sby``, mode
bmc). It uses the checker, the solver, the reset in the first cycle and the
free inputs of the proofs, with no assumption added. The bad copy must fail
the hold assertion in ``context_hold.sv`` with a trace. The release 1.1 bank,
with its full enable, must pass the same check to the same depth, so each
trace comes from the weakened enable and not from the inputs. Each depth is
one more than the step at which the bad copy fails, with step 0 the reset
cycle. The registers take the missed load one step before the assertion
fails.

.. code-block:: text

   make gating-context-reach

The tasks and their traces are in ``build/gating/context/reach``, one
folder per task (``context_reach_poly_bad/engine_0/trace.vcd`` and so on).
The two tasks of a bank run together, with one bank at a time. The table
below is from the run of 2026-12-23 in a separate build folder, which took
240 s. A second run in the main build folder on the same day gave the same
statuses and steps in 180 s (poly 106 s and 138 s, log 25 s and 32 s).

3 Results
=========

Every bad bank fails from reset and every 1.1 bank passes to the same
depth. The table gives the weakening, the load that the trace misses, the
step of the failed assertion and the run time of each task.

===========  ==============================  ======================================  ====  =====  =====
Bank         Weakening                       Missed load in the trace                Step  Bad    1.1
===========  ==============================  ======================================  ====  =====  =====
poly         epoch load left out             first epoch load of lander 0            50    165 s  134 s
epoch        epoch flag of lander 0 for all  first epoch load of lander 1            59    11 s   8 s
shadow       return taken one stage early    last word of the first set fetch        48    5 s    3 s
sample       earliest round start only       first data word at round age 17         4     1 s    1 s
slot         cycle after last slot left out  end of the first round                  7     1 s    1 s
window       block end left out              block end with the window closed        3     1 s    1 s
update_slot  pending update left out         application of a pending update         6     1 s    1 s
pending      fresh window only               update in the second cycle of a window  5     1 s    1 s
log          epoch entries left out          epoch entry of the first load           51    46 s   38 s
ring_data    wait for the return left out    ring read returned after the request    39    3 s    2 s
===========  ==============================  ======================================  ====  =====  =====

The deep traces share one path. The scrub clears the 32 sets in steps 1 to
32, and the loader polls lander 0 in step 33. A read returns three cycles
after its decision, so the valid mark is seen in step 36, the seven words of
the set are read in steps 37 to 43, and the shadow is copied in step 47.
The first data word is taken in the same step, and the slot of lander 0
loads its coefficients in step 48. The ``log`` trace adds the epoch entry
one step later. In the ``epoch`` trace the poll of lander 0 misses and
lander 1 is polled eight cycles later, which gives step 59. The
``ring_data`` trace needs only the scrub, because the loader's poll takes
the port in step 33 and the ring read is decided in step 34.

With every depth one step lower all ten bad copies pass, so no shorter trace
exists with these inputs.

The schedule SRAM read data and every other input of the context are free
in these checks, as in the proofs. A valid set therefore needs no ring
write, and each path is shorter than it would be in the block. The
``ring_data`` trace drops ``tab_sched_req`` while the read waits for its
return. The register file of 1.1 holds the request until the acknowledge,
so in the block that weakening would lose no read. It is a fault against
the context's own inputs, on which the hold condition is stated.

4 Checks of the target
======================

The target was seen to fail on each of these inputs:

* every depth one step lower, where each bad copy passed,
* the ``sample`` bank of 1.1 given the weakened enable, where the 1.1 task
  failed,
* ``sby`` replaced by a command that exits with an error, where both tasks
  had no status,
* a timeout of 20 s on ``poly``, where both tasks ended in TIMEOUT.

The targets ``gating-context`` and ``gating-context-bad`` were not run
again. Their commands are unchanged, as ``make -n`` gives the same output
before and after the new target was added.
