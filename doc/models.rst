Protocol models
===============

The doorbell sequencing protocol of a slice is checked with two Murphi models.
They are run by the Rumur checker (Debian package ``rumur``). The message model
(``formal/stq_messages.m``) states the matching rules one doorbell at a time.
The pipeline model (``formal/stq_pipeline.m``) runs the matcher cycle by cycle
and checks each decision against the same rules.

Running the models
------------------

Run ``make model`` from the top of the repository. Each run is generated, compiled
with ``cc -O2 -mcx16`` and checked with two threads, one run after the other. Every
run has a limit of 300 s. The output goes to ``build/model/``. For each run you get
the generated model (``NAME.m``), the checker log (``NAME.log``), the rule
sequence of a counterexample (``NAME.trace``) and a one-line result
(``NAME.result``). The target prints every result and then fails if any run
failed. A run fails when it stops for any other reason than the expected one,
including a run past the limit, a compile error or a constant that is not found.

Some runs are expected to find a counterexample. They set constants of a model
to a seeded fault, or to a reading of the architecture that the model showed
to be wrong. Such a run passes only when the checker stops with the expected property.
Copies of the short traces are kept in ``formal/traces/`` for the testbench.

Scaling
-------

Both models keep the rules of the specification and shrink the sizes.

==========================  ==============  ===================
quantity                    design          models
==========================  ==============  ===================
sequence number             24 bits         3 bits (modulo 8)
early doorbell              0 < d < 2^23    0 < d < 4
late doorbell               d >= 2^23       d >= 4
parking entries             24              2
release queue entries       8               3 (pipeline model)
streams                     256 per slice   2
numbers rung per setup      any             3 (window from the setup's number)
==========================  ==============  ===================

Here d is the sequence number minus the expected number, modulo the number
range. The split keeps the early half and the late half of the range, so a number
that the host rings within the window is never taken as late.

Message model
-------------

The message model holds, for each stream, the counter word (enable, lost,
expected number), the parked doorbells and the doorbells taken out for
re-injection. The host can, in any order, ring any of the three numbers of the
window of a stream (up to four doorbells per setup, so a duplicate is always
possible), and can write a setup of either stream with the expected number 0 or
6 and with the enable bit set or clear. The number 6 makes the window wrap
(6, 7, 0). Other numbers are not needed, because every comparison is modulo 8.
A doorbell that is taken out is processed later, and up to two other entries
may be processed before it. This is how the pipeline behaves, so the message
model allows it.

The model records, for each setup, which numbers the host rang, which were
released and how every doorbell ended. The checks are:

* Releases of a stream happen in sequence order, only for numbers that the host
  rang since the last setup, and never twice.
* Every doorbell is either released, parked, taken out, counted in one drop
  counter, or purged or cancelled without a count (``doorbells accounted``).
* A late drop of a doorbell from the host only happens to a number that was
  already released.
* A re-injected doorbell is never early, and one of a disabled stream is an error.
* Every parked entry belongs to an enabled stream that is not lost, lies in the
  early half ahead of the expected number, and was rung since the last setup.
* Every parked entry stays reachable. Every number between the expected number
  and the entry has either not been rung yet, or is parked or taken out. The
  host can therefore release the entry by ringing only numbers that it has not
  rung yet.

The property that every parked entry eventually leaves is checked as the last
two invariants, not as a Rumur ``liveness`` property. Rumur checks liveness as
"a state without parked entries can still be reached", and a setup always
reaches such a state, so that check would pass on a buffer full of dead entries.
Deadlock is checked with the default (stuttering) rule.

Pipeline model
--------------

The pipeline model holds one slice matcher, stepped once per core clock:

==============  ===============================================================
register        content
==============  ===============================================================
input stage     entry from the skid FIFO or a re-injected doorbell, drives the counter read
compare stage   entry and the counter read data
result (F1)     entry, decision and the new counter word
F2              copy of F1 from the previous cycle
counter SRAM    one word for each stream, a read in the cycle of a write to the same word returns the old word
parking buffer  two slots of {stream, sequence}, with a due flag
release queue   occupancy only, drained or not in each cycle by the environment
==============  ===============================================================

The compare stage takes the counter word from F1 when F1 holds the same stream,
else from F2 when F2 does, else from the SRAM read data. The result stage
resolves an early doorbell against the parking buffer (duplicate, full or park),
writes the counter, pushes a release into the queue, and searches the buffer for
{stream, new expected}. A setup at the result stage purges the stream's parked
entries and cancels its re-injected doorbells in the input and compare stages.
A full drop sets the lost bit and purges the stream's parked entries. A new
entry is admitted only under the credit rule: the queue occupancy after this
cycle, plus the entries in the compare and result stages after this cycle, plus
one, is at most the queue size.

Stream 0 takes setups (expected number 0, enabled or not) and up to three
doorbells per setup. Stream 1 is cut down to keep the run under 300 s. It is
enabled from reset, takes no setup and rings one doorbell (number 0 or 1).
This is enough for it to hold a parking entry and to pass through the pipeline
between two entries of stream 0.

The pipeline model carries the message model's rules as a reference. At the
result stage each entry is also applied to the reference, and the invariant
``agreement with the message model`` requires the same decision, the same
counter words, the same parked entries and the same taken-out doorbells. The
model also checks the release order, ``doorbells accounted``, the two
parked-entry invariants of the message model, and that no doorbell of an older
setup is processed after a newer one. The release queue must never be pushed
when full. A liveness property requires that a due entry can always re-enter.

Constants of the pipeline model:

===================  =====  ======================================================
constant             value  meaning
===================  =====  ======================================================
``REINJECT_CREDIT``  0      a taken-out doorbell enters the input stage in the next cycle
\                    1      it stays due in its slot until the credit rule admits it
``FORWARD_WRITE``    0      F1 and F2 hold the counter word as the compare stage computed it
\                    1      F1 and F2 hold the word written at the result stage
``FAULT``            0      none
\                    1      no cancellation
\                    2      no F1
\                    3      no F2
\                    4      cancellation in the input stage only
===================  =====  ======================================================

Results
-------

The figures are from run model-2. The passing runs search on two threads. A run that
expects a counterexample searches on one, so that it always meets the same first
counterexample: on two threads, ``plan_as_written`` once met the release queue
overflow (the fault of ``no_credit``) before the failed agreement, and failed.

==================  =================================================  ==========  ======  =============================================
run                 setting                                            states      time    result
==================  =================================================  ==========  ======  =============================================
messages            architecture                                       29,344      3 s     no error
slice_enable        slice ENABLE written at any time                   551         0 s     parked entry reachable fails (expected)
pipeline            REINJECT_CREDIT = 1, FORWARD_WRITE = 1             1,372,790   143 s   no error
plan_as_written     REINJECT_CREDIT = 0, FORWARD_WRITE = 0             101,000     12 s    agreement fails (expected)
no_credit           REINJECT_CREDIT = 0                                347,072     49 s    release queue overflow (expected)
no_lost_forward     FORWARD_WRITE = 0                                  100,926     11 s    agreement fails (expected)
no_cancel           FAULT = 1                                          113,439     14 s    agreement fails (expected)
no_f1               FAULT = 2                                          7,851       0 s     agreement fails (expected)
no_f2               FAULT = 3                                          23,254      2 s     agreement fails (expected)
cancel_input        FAULT = 4                                          118,637     14 s    agreement fails (expected)
==================  =================================================  ==========  ======  =============================================

A run that finds a counterexample stops at the first one, so its state count is
not a full search. The plan as first written fails (``plan_as_written``): its
forward registers did not carry the lost bit of a full drop, and a doorbell taken
out for re-injection had no release-queue credit. Both rules below under "Rules for
the specification" were adopted, the defaults of ``REINJECT_CREDIT`` and
``FORWARD_WRITE`` are 1, and ``make model`` runs the plan as written only as an
expected counterexample.

Counterexamples and bench cases
-------------------------------

Each case below is given at the model's size and as a bench case on the design.
Stream X is a stream of one slice and stream Y another stream of the same slice.
"Back to back" means that the entries leave the skid FIFO in consecutive cycles.

Lost bit not forwarded (``plan_as_written``, ``no_lost_forward``)
   The model parks 1 of Y, sets X up at 0, parks 1 of X (the buffer is full),
   then rings 2 and 0 of X back to back. Doorbell 2 is a full drop, which sets
   the lost bit of X at the result stage. Doorbell 0 is compared in the same
   cycle against F1, which still holds lost = 0, and the chain of 0 is released.
   On the bench, fill 23 parking entries with early doorbells of Y, set X up at 0
   and ring 1 of X (the buffer is now full). Then ring 2 and 0 of X back to back.
   Expect FULL_DROPS = 1, LOST_DROPS = 1, the LOST bit of X set and no chain of X
   released.

Release queue overflow (``no_credit``)
   With the lane stalled, the model sets X up at 0, rings 0, 2 and 1 of X back to
   back, and then 0 of Y. Doorbells 0 and 1 release, 1 takes out 2, and 0 of Y
   releases. The credit rule admitted every new entry, but the re-injected 2 was
   not counted, so its release is the fourth push into a queue of three.
   On the bench, hold ``desc_ready`` low, set X up at 0, ring 0, 2 and 1 of X
   back to back, and then in-sequence doorbells of other streams until
   ``db_ready`` falls. Then raise ``desc_ready``. Expect every chain, in release
   order, with 2 of X after 1 of X, and no loss.

Setup passes a re-injected doorbell (``no_cancel``)
   The model sets X up at 0, parks 1, then rings 0 and a setup of X (disabled)
   back to back. Doorbell 0 takes out 1 while the setup is in the compare stage.
   Without cancellation, 1 is processed after the setup and counted as a
   disabled drop. With an enabled setup at 0 it would be parked again, and
   released later when the host rings 0, although the host never rang 1 again.
   On the bench, set X up at 0, ring 1, then 0 and a setup of X at 0 back to
   back, then ring 0. Expect two releases of 0 (one before and one after the
   setup), no release of 1, no drop counted for 1 and a parking occupancy of 0.

Cancellation in the input stage only (``cancel_input``)
   The model sets X up at 0, rings 1 and 0, leaves one idle cycle, then writes a
   setup of X. The setup is two entries behind 0, so when it reaches the result
   stage the re-injected 1 is already in the compare stage.
   On the bench, use the previous case with one idle cycle between doorbell 0
   and the setup. Expect the same outcome.

No F1 (``no_f1``)
   The model sets X up at 0 (enabled) and rings 0 in the next cycle. Without F1,
   doorbell 0 compares against the old counter word and is dropped as disabled.
   On the bench, write the setup and doorbell 0 of X back to back. Expect the
   release of 0.

No F2 (``no_f2``)
   The model sets X up at 0, leaves one idle cycle, and rings 0. The counter read
   of 0 falls in the cycle of the setup's write and returns the old word, so
   without F2 doorbell 0 is dropped as disabled.
   On the bench, write the setup, one idle cycle and doorbell 0 of X. Expect the
   release of 0. Repeat with a doorbell of Y in place of the idle cycle.

Doorbell dropped while the slice is disabled (``slice_enable``)
   The message model sets X up at 0 and parks 1, the slice ENABLE bit is cleared,
   and 0 arrives and is dropped. When ENABLE is set again, 1 waits for a 0 that
   the host has already rung.
   On the bench, set X up at 0, ring 1, clear CONTROL.ENABLE, ring 0, set ENABLE.
   Expect DISABLED_DROPS = 1 and PARK_OCCUPANCY = 1 until 0 of X is rung again
   (then 0 and 1 are released) or X is set up again (then the entry is purged).

Rules for the specification
---------------------------

Writing the models needed the following rules. Each must be stated in the
specification.

1. The forward registers must carry the counter word as it is written at the
   result stage, including the lost bit of a full drop. The early-doorbell
   check against the parking buffer is made at the result stage, so the word
   computed at the compare stage is not enough.
2. A doorbell taken out for re-injection stays in its parking entry, marked due,
   until the credit rule admits it. A due entry goes into the input stage ahead
   of new entries, it still counts as occupied for the full check, and a setup
   of its stream purges it. Without this rule a chain of parked successors
   overflows the release queue.
3. The credit rule admits an entry when the queue occupancy after the cycle,
   plus the entries in the compare and result stages after the cycle, plus one,
   is at most ``RELEASE_ENTRIES``. A push into a full queue never happens.
4. Re-injection is not immediate. The entries already in the input and compare
   stages (at most two) are processed before the re-injected doorbell. A
   duplicate of its number among them is released, and the re-injected doorbell
   is then a late drop.
5. A setup cancels a re-injected doorbell of its stream in the input stage, the
   compare stage, or due in the buffer. A cancelled doorbell is not counted.
6. Purged entries (by a setup or by a full drop) are not counted. FULL_DROPS
   counts only the arriving doorbell, and the LOST bit is the only report of the
   purge.
7. A full drop purges only parked entries. A doorbell of the stream that is
   already taken out is processed and counted as a lost drop.
8. Clearing the slice ENABLE bit does not purge parked entries. A doorbell
   dropped while the slice is disabled must be rung again, or its stream set up
   again, before its parked successors can leave.
9. The parking buffer is searched only after an in-sequence release, for
   {stream, new expected}.

The slice meets rules 4 and 5 in a narrower way. A doorbell that may release a parked
successor holds admission of new entries until the successor has entered, so no entry
is processed between the two and a setup never meets a taken-out doorbell. This is one
of the schedules that the pipeline model allows, with the input and compare stages
empty behind the releasing doorbell.

What the models leave out
-------------------------

* Chain contents, the ring pointer and the descriptor pool. The pointer is part
  of the same counter word and takes the same forward path as the expected
  number.
* More than one slice, the skid FIFO depth and the host interface.
* In the pipeline model, setups of stream 1, more than one doorbell of stream 1,
  setups with an expected number other than 0 (the wrap is covered by the
  message model), and a second setup of stream 0 while the first is still in
  the pipeline.
* In the pipeline model, the slice ENABLE bit.
* Counter saturation and the LOST register read-out.
