====================================================
Model Checking of the Engine and Arbiter Protocols
====================================================

1 Ladder Engine Model
=====================

The model ``model/engine.m`` describes one bid ladder of a ladder engine
together with its window, best-level cache and refill, the recenter loader,
the engine's message and fill queues in the SRAM controller and both clock
crossings. It is written in Murphi and checked with rumur before the engine
RTL is written. Where the architecture leaves a choice, the rules in 1.7 fix
it, and the engine RTL follows them. ``make model`` in ``model/`` runs the
check and ``make variants`` runs the failing variants of 1.5.

1.1 Modelled Design
-------------------

The ladder has three ticks and a window of two slots. The slot of a tick is
tick mod 2 and its tag is tick div 2, so ticks 0 and 2 alias in slot 0 and
tick 1 is inside the window at either base. A recenter moves the base
between 0 and 1. A higher tick is better. The model holds a reference book,
and every property compares a copy of a quantity with it.

The feed sends add and reduce by one, level refresh to any quantity from 0
to 3, and a clear for refresh begin. A message finishes before the next one
starts. A message whose quantity comes from the SRAM posts its read and the
engine waits for the response. The SRAM write of every change is posted and
completes in the background. A recenter can fall between any two messages.
It flips the base, increments the epoch and gives the loader a job for the
newly covered tick if that tick is occupied.

The refill searches the bitmap in one step. Its quantity lands from the
window when the slot holds the target, and otherwise from an SRAM read
through the message port, and it installs in a step of its own. Until the
target has installed, a second search in one step finds the next occupied
tick beyond it and reads that tick's slot. The tick found ahead becomes the
next target once the first has installed, and it then takes the slot's
quantity read earlier or posts its own SRAM read. Fills go through the fill
port and are applied through the window write port.

On the SRAM side, the message request queue is performed in order and the
fill queue is separate. A write that has been issued waits in one pipeline
stage before it is stored, and a read issued meanwhile is forwarded from it.
Every queue between the engine and the controller is a crossing whose items
move at any time, so both crossings are pipeline stages of any delay, and
the controller takes the two queues in any order.

The sizes of the checked model are listed below.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Ticks, window slots, epochs
     - 3 ticks, 2 slots, epoch 0 to 2
   * - Best-level cache
     - 2 entries (one published entry and one spare)
   * - Quantities
     - 0 to 3, add saturates at 3
   * - Start states
     - 54: every tick holds 0 to 2, base 0 or 1, cache and window loaded
   * - Messages and recenters per run
     - 3 messages and 2 recenters, in any order
   * - Message requests, message responses
     - 2 entries, 1 entry
   * - Fill requests, fill responses, loader jobs
     - 1 entry, 1 entry, 2 jobs
   * - SRAM write stage
     - 1 write
   * - Refill read generations
     - 3

1.2 Properties
--------------

The checked properties are listed below. Deadlock detection is set to
stuck, and a state that has drained every queue after its last message is
the only one allowed to have nothing left to do.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Meaning
   * - bitmap matches the book
     - a bit is set exactly for an occupied tick
   * - window slot holds the book quantity
     - for every occupied tick whose slot tag matches, the slot quantity
       equals the reference
   * - SRAM holds the book quantity
     - for every occupied tick, the word that remains once every posted
       write has been stored equals the reference
   * - cache holds the best levels
     - entry i holds the i-th best occupied tick with its reference quantity
   * - cache complete without a refill
     - with no refill outstanding, the cache holds every occupied level or
       is full
   * - refill reserves the cache tail
     - the target of a refill read, landed or waiting for its read, is the
       best occupied tick beyond the last entry
   * - target found ahead follows the refill target
     - a search beyond the target runs only while the target's read is
       outstanding or its quantity has landed, and the tick it found is the
       best occupied tick beyond the target
   * - message read returned an old quantity
     - a message read returns the reference quantity, which checks the
       order of SRAM operations
   * - unexpected events
     - a read response with no message waiting, a refill installed into a
       full cache and a queue overflow are errors
   * - deadlock
     - a state with no enabled rule is an error

1.3 Omissions
-------------

The model leaves the following out.

* Only one ladder of one side is modelled. The ask side is the mirror
  image. Other ladders of the engine appear only as delay in the queues,
  and the refills of two ladders are checked in the model of 1.8.
* A run has at most 3 messages and 2 recenters after a warm start, because
  4 messages take far longer than the five-minute limit. Add and reduce
  move the quantity by one, so a reduce below zero never happens.
* The epoch never wraps within 2 recenters. The wrap is handled by rule 12
  of 1.7, which the model does not check.
* The refill generation is taken as the lowest one not in flight, which
  stands for a counter that is wide enough.
* The bitmap search is one step, and so is the search beyond the landing
  target. The two dependent group reads of a refill and a search that spans
  several cycles are not modelled.
* The install of a landed quantity is one step at any time, which stands for
  its wait for a cycle in which no command holds the ladder.
* The bound on refill restarts, which keeps the ten published entries
  complete, is not modelled. Liveness is not checked beyond the absence of
  stuck states.
* The recenter trigger and the loader's scan of a covered range are
  replaced by a recenter at any message boundary with one covered tick.
* Gap markers, stale flags, record commits, domain resets and parity errors
  are not modelled.
* The SRAM's two-cycle pipeline is one write stage.

1.4 Results
-----------

The runs below were made with rumur 2025.02.02 on two threads, with
``make model`` and by hand on the source of 7fc95e8 with the changes of the
landing register and the search ahead. A state is 144 bits.

.. list-table:: Design model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Verifier time
     - Result
   * - design
     - 7,274,147
     - 25,041,288
     - 104 s
     - no error
   * - clear does not cancel the refill
     - 7,474,221
     - 25,678,650
     - 102 s
     - no error
   * - empty target installed
     - 7,274,147
     - 25,041,288
     - 97 s
     - no error

The second and third runs clear ``REFILL_CLEAR`` or ``EMPTY_CHECK`` by hand.
They show that the clear cancellation and the check of an empty target each
cover a clear alone, and the design keeps both (rule 9). A further run with
a message request queue of one entry (``DEPTH`` 1) stopped on a deadlock
after 724,123 states (rule 14). ``make model`` ran in 3 min 4 s for both
models.

1.5 Failing Variants
--------------------

Each variant drops one or two design rules by clearing a switch of the
model, and ``make variants`` passes only when each one stops on the
expected property with a counterexample. Every counterexample is kept in
``build/model/<case>.log`` and is a testbench case in
``tests/cases/engine_model_cases.txt``.

.. list-table:: Variants
   :header-rows: 1

   * - Case
     - Rules dropped
     - Property failed
     - States
     - Time
   * - ``engine_fill_race_1``
     - fill epoch and tag check
     - window slot holds the book quantity
     - 285,574
     - 2 s
   * - ``engine_fill_race_2``
     - fill barrier
     - window slot holds the book quantity
     - 261,415
     - 2 s
   * - ``engine_fill_race_3``
     - fill epoch check
     - window slot holds the book quantity
     - 742,609
     - 7 s
   * - ``engine_refill_race_1``
     - new level before the target enters the cache
     - cache holds the best levels
     - 148,888
     - 1 s
   * - ``engine_refill_race_2``
     - change of the target corrects the refill
     - cache holds the best levels
     - 151,769
     - 2 s
   * - ``engine_refill_race_3``
     - clear cancels the refill, empty target check
     - cache holds the best levels
     - 144,866
     - 1 s
   * - ``engine_refill_race_4``
     - refill generation check
     - cache holds the best levels
     - 5,833,081
     - 79 s
   * - ``engine_forward_race_1``
     - controller forwarding
     - message read returned an old quantity
     - 296,116
     - 3 s
   * - ``engine_ahead_race_1``
     - change outside the cache drops the tick found ahead
     - target found ahead follows the refill target
     - 1,056,461
     - 10 s

Dropping the tag check alone gives the same trace as
``engine_fill_race_1``, so it has no case of its own.

1.6 Counterexamples
-------------------

The traces are given in model ticks. A quantity is written as tick = value.
With the landing register the model finds shorter traces for
``engine_refill_race_1`` to ``engine_refill_race_3``, in which the target's
quantity has landed from its slot at base 0 and the racing message comes
before the install. The traces below for those cases are the earlier ones
through an outstanding SRAM read, which the full-size cases follow. Both
are the same race on a reserved target.

``engine_fill_race_1``:

#. The base is 0, tick 2 = 1 outside the window, and slot 0 holds tick 0.
#. A recenter to base 1 (epoch 1) queues a fill of tick 2, and the fill
   request is accepted with no write ahead of it.
#. An add to tick 2 hits the cache, writes 2 into slot 0 with tag 1 and
   posts its SRAM write.
#. The fill read is performed before that write and returns 1.
#. The fill is applied, and slot 0 holds tick 2 = 1.

``engine_fill_race_2``:

#. The base is 1, the ladder is empty, and slot 0 holds tick 2.
#. An add to tick 0, outside the window, posts its SRAM write only.
#. A recenter to base 0 (epoch 1) queues a fill of tick 0, and the fill
   request is accepted with that write ahead of it.
#. The fill read is performed before the write and returns 0.
#. The fill is applied because its epoch is current and the tag differs,
   and slot 0 holds tick 0 = 0 instead of 1.

``engine_fill_race_3``:

#. The base is 0, tick 2 = 1 outside the window, and slot 0 holds tick 0.
#. A recenter to base 1 (epoch 1) queues a fill of tick 2.
#. A recenter back to base 0 (epoch 2) leaves slot 0 holding tick 0.
#. The old fill request is accepted.
#. An add to tick 2, now outside the window and not held by its slot,
   updates the cache and posts its SRAM write only.
#. The fill read is performed first and returns 1.
#. The fill is applied because the tag differs, and slot 0 holds
   tick 2 = 1 instead of 2.

``engine_refill_race_1``:

#. The base is 1, ticks 0, 1 and 2 = 1, and the cache holds ticks 2 and 1.
#. A reduce empties tick 1 and a refill starts.
#. The search finds tick 0, which its slot does not hold, and queues an
   SRAM read behind the reduce's write.
#. An add makes tick 1 a level again, between the last entry and the
   target, and the cache does not take it.
#. The refill read returns 1, a level refresh sets tick 0 to 1, and tick 0
   is installed. The cache holds ticks 2 and 0 and misses tick 1.

``engine_refill_race_2``:

#. Steps 1 to 3 are those of ``engine_refill_race_1``.
#. A level refresh sets tick 0 to 2 and posts its write behind the refill
   read.
#. The refill read returns 1, and tick 0 is installed with 1.

``engine_refill_race_3``:

#. Steps 1 to 3 are those of ``engine_refill_race_1``.
#. A clear empties the ladder while the refill read is queued.
#. The refill read returns 1, and tick 0 of the cleared book is installed.

``engine_refill_race_4``:

#. Steps 1 to 3 are those of ``engine_refill_race_1`` and queue read A.
#. A level refresh empties tick 0, so read A is abandoned and a new search
   is pending.
#. Read A is performed and returns 1.
#. A level refresh sets tick 0 to 2. The search has not run, so the cache
   does not take the level.
#. The search finds tick 0 and queues read B.
#. The response of read A is taken for read B, and tick 0 is installed
   with 1 instead of 2.

``engine_forward_race_1``:

#. The base is 1, ticks 1 and 2 = 1 fill the cache, and tick 0 is empty.
#. An add to tick 0 posts the write tick 0 = 1.
#. A second add to tick 0 needs an SRAM read, which is queued behind the
   write.
#. The write is issued and waits in the SRAM pipeline.
#. The read is performed before the write is stored and returns 0.

``engine_ahead_race_1``:

#. The base is 1, ticks 0, 1 and 2 = 1, and the cache holds ticks 2 and 1.
#. A reduce empties tick 1 and a refill starts. An add makes tick 1 a level
   again before the search runs.
#. The search finds tick 1, which its slot holds, so its quantity lands at
   once.
#. The search ahead finds tick 0, whose slot holds tick 2.
#. A level refresh empties tick 0, and the tick found ahead is kept,
   although no level lies beyond the target any more.

The full-size cases map model ticks 0 and 2 to two ticks 512 apart, so they
share a slot, and model tick 1 to a tick inside the window at both bases. A
recenter is caused by a message that moves the best level more than 64
ticks. The two cache entries of the model stand for the two spares, so the
refill and forwarding cases place ten better levels ahead of the model's
ticks. The fill cases place twelve better levels ahead of the racing tick,
which keeps it out of the cache, so a stale slot is read when the tick is
later refilled. Each case ends by removing the best levels until the
affected tick is published, and it lists the timing that the generator
must sweep. The full-size case of ``engine_ahead_race_1`` adds a level
between the landing target and the tick found ahead, which the three ticks
of the model cannot hold. Emptying the tick found ahead, as in the model's
trace, is caught in the RTL by the level count of the ladder, which then
cancels the refill. Without the drop rule the added level is missing from
the published levels (1300 is published in place of 1350).

1.7 Engine Rules
----------------

The architecture does not state the rules below exactly. The model decides
them, and the engine RTL must implement them.

#. The engine serves one message at a time. A message that needs an SRAM
   read stalls the engine until its own response returns, while refills,
   fills and queue traffic go on. A recenter is decided at the end of a
   message and never while a read is outstanding.
#. The quantity of an occupied level is taken from the cache, else from
   its slot when the slot's tag matches (inside the window or not), else
   from an SRAM read on the message port. An add to an empty level and a
   level refresh never read.
#. A message writes the slot and sets its tag when the tick is inside the
   window or the slot already holds the tick. Every change of a quantity
   posts one SRAM write, and emptying a level writes zero. A reduce of an
   empty level and a zero refresh of an empty level post nothing. A clear
   touches neither the window nor the SRAM.
#. A refill is outstanding from the message that leaves a free cache entry
   with an occupied level beyond the last entry, until it installs or is
   cancelled. Its target is the best occupied tick beyond the last entry,
   or the best occupied tick when the cache is empty. Its quantity comes
   from the slot when the slot holds the target, and otherwise from an SRAM
   read on the message port, in order with message reads and writes.
#. While a search is pending, a new level enters the cache only when it is
   better than the last entry, and an insertion that fills the cache
   cancels the search. A search that spans several cycles must restart when
   a message changes the ladder at or beyond the last entry while it runs.
#. While a refill read for target T is outstanding, messages act on the
   refill as listed in the table after this list.
#. A refill installs at the tail, and only when the cache has a free entry
   and the target is still occupied. An empty target starts a new search.
   A quantity that has landed, from the slot or from the read, is acted on
   by messages exactly like an outstanding read until it installs.
   Each refill read carries a generation number in ``m_tag``, and a
   response whose generation is not that of the current refill read is
   dropped with no effect. The generation counter must count further than
   the refill reads the engine can have in flight on the message port.
#. A new level better than the last entry is inserted when the cache is
   full, and the last entry drops out. No refill is outstanding while the
   cache is full.
#. A clear cancels the refill, and the check of an empty target stays.
   Either one alone would cover a clear, and both are kept.
#. At a recenter the loader takes a job for every tick of the newly covered
   range that the bitmap shows occupied at that moment, with the new epoch.
   The loader may drop a job whose epoch is no longer current before
   reading.
#. When the controller accepts a fill request, it counts the writes of the
   same engine's message port that were accepted before it and are not yet
   issued to the SRAM. The fill read is issued only when that count is
   zero. Writes accepted after the fill may be issued before or after it.
#. A fill is applied through the window write port, in order with message
   writes, only when its epoch equals the ladder's epoch and the slot's tag
   differs from the tick's tag. Otherwise it is dropped with no effect. The
   engine keeps ladder and tick of each fill in flight in an in-order list
   of at most four entries, so ``f_tag`` carries only the list index. It
   applies the epoch condition without comparing epochs. A recenter of a
   ladder voids that ladder's entries and marks its queued and running
   loader jobs stale, and an entry taken by a stale job is void from the
   start, so the 4-bit epoch's wrap cannot matter. A message write to the
   entry's tick voids it as well, which stands for the tag check.
#. The controller performs the message port in order. A read issued while
   a write to the same word is between issue and storage returns that
   write's data.
#. A response is never refused. When the message port cannot take the
   write of a message whose read has returned, the engine holds the write
   until the port is ready. A design that refuses the response instead
   deadlocks when a refill read is queued behind the message read in a
   one-entry request queue.
#. While the refill target waits for its read or for its install, the next
   occupied tick beyond it may be searched and its slot read. Every message
   that changes a level outside the cache, and every clear, drops the tick
   found ahead. A cached level can change or empty without effect on it,
   because the target and the tick beyond it stay the two best levels
   beyond the last entry. The same rule keeps the slot's word read ahead
   equal to the tick's quantity. When the target installs, the tick found
   ahead becomes the new target if the cache still has a free entry, and is
   dropped otherwise. Its SRAM read is posted only then, so at most one
   refill read is awaited at a time.

The effect of each message on an outstanding refill is listed below.

.. list-table:: Refill reactions
   :header-rows: 1

   * - Message effect
     - Refill read for target T outstanding
   * - change of a cached level
     - normal update, and a removal leaves the refill as it is
   * - new level better than the last entry
     - inserted, and the refill is cancelled if the cache is then full
   * - new level between the last entry and T
     - inserted, and the refill is cancelled if the cache is then full,
       else it keeps T
   * - T set to a non-zero quantity
     - T is installed at once with the message's quantity and the read is
       abandoned
   * - T emptied
     - the read is abandoned and a new search starts
   * - any change beyond T
     - none, and a tick found beyond T is dropped
   * - clear
     - the refill is cancelled and the read is abandoned

1.8 Refills Across Ladders
--------------------------

The model ``model/refill.m`` describes the refill of two ladders of one
engine with one landing register and one search, as in specification
Section 7.4. It is checked by ``make model`` beside the engine model, and
its variant runs under ``make variants``. Each ladder has three ticks and
a cache of two entries, and the feed sends add and reduce by one, level
refresh to any quantity from 0 to 2 and a clear, to either ladder. A
message is one step and posts its SRAM write on the engine's message port,
which the controller performs in order with the refill reads.

The search takes any ladder whose cache has a free entry with a level
beyond it, in any order, which covers every priority of the design. On the
landing ladder it searches beyond the landing target instead, and a target
found there may give way at any time while the landing target waits. The
slot read of a target either holds the target, with the book's quantity, or
sends the target to the SRAM. The target waits for the landing register and
moves in once it is empty, with the slot's word or with a refill read that
carries a fresh generation. A landed quantity installs at the tail of its
own ladder in one step at any time. A message acts on the landing target
and on the search target of its own ladder by the rules of 1.7.

The sizes of the checked model are listed below.

.. list-table:: Two-ladder model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Ladders, ticks per ladder
     - 2 ladders, 3 ticks each
   * - Best-level cache
     - 2 entries per ladder
   * - Quantities
     - 0 to 2
   * - Start states
     - 64: every tick holds 0 or 1, caches loaded
   * - Messages per run
     - 4, on either ladder in any order
   * - Message requests, message responses
     - 2 entries, 1 entry
   * - Refill read generations
     - 3

The model checks the properties listed below, with deadlock detection as
in 1.2. A cover statement must be reached, or the run fails.

.. list-table:: Two-ladder properties
   :header-rows: 1

   * - Property
     - Meaning
   * - cache holds the best levels
     - entry i of each ladder holds its i-th best occupied tick with the
       reference quantity
   * - SRAM holds the book quantity
     - as in 1.2, for both ladders
   * - landing target reserves the cache tail
     - the landing target is the best occupied tick beyond the last entry
       of its ladder, whose cache has a free entry
   * - landed quantity equals the book
     - a quantity waiting to install equals the reference
   * - search target follows the cache tail
     - a search target is the best occupied tick beyond the last entry of
       its ladder, or the next one beyond the landing target on the
       landing ladder
   * - slot word of a search target equals the book
     - a quantity read from the slot stays equal to the reference until
       the target moves to the landing register
   * - cover: two ladders with refills in flight
     - a refill read of one ladder is outstanding while the search holds
       a target of the other

The model leaves the following out.

* The window, the loader, recenters, the controller's write stage and
  message reads are left out, because the engine model checks them on one
  ladder. The old quantity of a level outside the cache comes from the
  book, and a slot that holds its tick holds the reference quantity.
* A search is one step, so the restart of a search that spans several
  cycles is not modelled, nor is the wait of a command's END cycle for a
  search target that moves to the landing register in the same cycle.
* The need of a ladder and its count of levels beyond the cache are exact
  functions of the book and the cache, where the design keeps them in
  flags updated at the end of each command.
* Parity errors, stale flags, domain resets and the bound on restarts are
  left out.
* The design takes a refill response a cycle after it arrives, through a
  registered generation compare, where the model takes it in one step.

The engine unit testbench found two races of the design that the exact need
flags and the one-step response of the model hide. A refill response arriving in the cycle its landing target
was aborted was taken by the target that moved in during the next cycle
(``land_abort_land_emptied``), so an abort now voids the response. A
search picked the landing ladder while its landing target installed and
filled the cache, and the target it found then waited in the landing
register with no free entry, which stopped every refill of the engine
until that ladder lost a level (``line_rate_5_ladders``). A search now
ends at once on a full ladder, a target is checked against the count
before it moves in, and a landing target whose ladder is full is dropped.

The run below was made by ``make model`` on the source of aa084d5 with
rumur 2025.02.02 on two threads. The whole of ``make model`` took 2 min 31 s
with the engine and arbiter models. A state is 99 bits.

.. list-table:: Two-ladder model run
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Verifier time
     - Result
   * - design
     - 1,111,643
     - 3,703,826
     - 16 s
     - no error, cover reached

The variant below drops the rule that a command acts on the landing target
of its own ladder. Its counterexample is kept in
``build/model/engine_land_race_1.log`` and is the case of the same name in
``tests/cases/engine_ladder_cases.txt``. The engine unit testbench runs
it, and the session generator makes it a top-level session of the same
name, with ladder 1 on the slot ten above ladder 0. The engine unit
testbench holds ladder 0's refill response and reaches the race in every
run, and the case fails with the dropped rule planted in ``eng_refill``
(planted fault 18, d32225d). The session places its step with fillers only
and does not reach the race, so it passes with the rule dropped.

.. list-table:: Two-ladder variant
   :header-rows: 1

   * - Case
     - Rule dropped
     - Property failed
     - States
     - Time
   * - ``engine_land_race_1``
     - a command acts on the landing target of its own ladder
     - cache holds the best levels
     - 851,960
     - 12 s

``engine_land_race_1`` runs as follows.

#. Ladder 0 holds ticks 0, 1 and 2 = 1 and caches ticks 2 and 1. Ladder 1
   holds ticks 0 and 1 = 1 and caches both.
#. A reduce empties tick 1 of ladder 0, which leaves a free entry.
#. An add makes tick 2 of ladder 1 a level, which fills its cache.
#. The search finds tick 0 of ladder 0, whose slot holds it, so it lands at
   once with quantity 1.
#. A reduce empties tick 1 of ladder 1, and the search finds tick 0 of
   ladder 1, which waits for the landing register.
#. An add sets tick 0 of ladder 0 to 2. The search's ladder register names
   ladder 1, so the command does not see the landing target.
#. The landing target installs with quantity 1.

In the full-size case ladder 0 takes its target from the SRAM, so the
command can meet it during the read, and ladder 1's removal comes between
the two commands of ladder 0.

Clearing ``REFILL_GEN`` or ``AHEAD_DROP`` in this model also fails, on
"landed quantity equals the book" and "search target follows the cache
tail". Both counterexamples use one ladder and are the races of
``engine_refill_race_4`` and ``engine_ahead_race_1``, so they have no case
of their own. A first version of the model installed a search target that
a message set after the landing target had filled the cache, and stopped
on "refill installed into a full cache". The design drops that target and
installs nothing, because the cache then holds every level the target
could reach (rule 18).

The rules below continue the list of 1.7. Rules 16 to 19 come from the
model, and rule 20 from the engine unit testbench.

16. The refill has one landing register and one search. The landing
    register holds one target with its ladder, and at most one refill read
    is awaited at a time. A search target asks for the SRAM only once it
    has moved into the empty landing register.
17. While a landing target waits, the search may serve any other ladder
    that needs a refill. It searches beyond the landing target only on the
    landing ladder, and a target found there may be dropped at any time
    before it moves in.
18. A command acts on the landing target when its ladder is the landing
    ladder, and on the search target when its ladder is the search's
    ladder, each by the reactions of rule 6 and rule 15. The ladder is
    compared when the command ends. A target whose ladder's cache is full
    is dropped and never installed, even when a message sets it.
19. An install writes the cache row and count of the landing ladder, and
    its entry is decided by that ladder's count.
20. A refill response that arrives in the cycle its landing target is
    aborted is void. A search that starts on a full ladder ends at once,
    and a landing target whose ladder is full is dropped.

2 A/B Arbiter Model
===================

The model ``model/arbiter.m`` describes the A/B arbiter of one segment with
its two lines, their line FIFOs and the normalizer that feeds both. It is
written in Murphi and checked with rumur before the arbiter RTL is written.
The arbiter RTL follows the rules in 2.6. ``make model`` in ``model/`` runs
the check and ``make variants`` runs the failing variants of 2.7.

2.1 Modelled Design
-------------------

The normalizer sends datagrams of one or two messages. Message i of a
datagram carries the datagram's first number plus i. Both lines carry the
same datagrams in the same order, and each line may lose any datagram. A
datagram reaches a line FIFO whole or not at all, because the receive MAC
releases only frames whose check sequence is correct. A datagram that meets
a full FIFO is lost on that line. One line may lead the other by up to two
datagrams, which is the skew.

A line can die at any time and return later. Its FIFO is flushed when it
dies, so a datagram that the arbiter has opened is lost on that line. The
line timeout is an event that can occur whenever a live line's FIFO is
empty. The normalizer restarts exactly once per run, at any point after
both lines have delivered a datagram, and numbers the following datagrams
from 0 again.

Sequence numbers are absolute and bounded. Each numbering runs from 0 to 3,
so both numberings share the same values and a short backward jump can
reach the old expected number. Every datagram carries a hidden numbering
index (0 or 1) that only the checks read. Unused FIFO slots, history slots
and the message index of an unopened datagram are undefined.

The arbiter examines a header in one step and compares one head message
with E in one step. Line A and line B are served in any order, which covers
every fixed priority. The restart hold timeout is an event that can occur
once no datagram of the old numbering is left in the held line's FIFO or
still to come on it. The backstop of rule 6 can occur only when the head
belongs to the new numbering, because a copy of the followed numbering
never stays below E for a line timeout within the supported skew.

The sizes of the checked model are listed below.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Lines
     - 2 (A and B of one segment)
   * - Messages per datagram
     - 1 or 2
   * - Line FIFO
     - 2 datagrams per line
   * - Skew between the lines
     - 2 datagrams
   * - Sequence numbers
     - 0 to 3 in each numbering, E from 0 to 4
   * - Normalizer restarts
     - 1 per run, back to 0
   * - State
     - 108 bits

2.2 Properties
--------------

The checked properties are listed below. Deadlock detection is set to
stuck. A run that has sent its last datagram and drained both FIFOs may
stop only when the arbiter follows the new numbering, or when no datagram
of it ever reached the arbiter.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Meaning
   * - message repeated or out of order
     - within one numbering, each number is forwarded at most once and in
       increasing order
   * - numbers skipped without a gap marker
     - a forwarded number above the next one in order needs a gap marker
       since the last message
   * - message of a new numbering without a gap marker
     - the first message of the new numbering needs a gap marker since the
       last message
   * - message of the old numbering after the restart
     - once the restart is taken, no message of the old numbering is
       forwarded
   * - restart taken without a new numbering
     - a restart is latched only when the normalizer has really restarted
   * - gap while a line holds the message
     - a gap that both heads being beyond E caused skips only numbers that
       neither line holds in its FIFO or will still deliver, and one that a
       down line caused skips only numbers that the waiting line lacks
   * - held line dropped a message of the new numbering
     - a held line never drops a message at or above E of the followed
       numbering
   * - deadlock
     - no state other than the finished run above is without an enabled
       rule

A gap that a full FIFO caused is exempt from the gap check, because it
stands for a skew beyond the supported one. With the two skipped-number
checks, the gap check states that every message both lines deliver while
both are up and within the FIFO depth is forwarded.

2.3 Assumptions and Omissions
-----------------------------

The model rests on the following assumptions.

* The backward jump is longer than the numbers that the normalizer sends
  within one skew of the restart. At the supported skew of 60 µs that is
  about 222 messages. Each line then meets the new numbering with a
  backward step. The model discards every state in which a line's first
  datagram of the new numbering starts at or above the end of its last
  datagram of the old numbering (``assume``). A shorter jump on a line that
  also lost the first datagrams of the new numbering is not recognized by
  the latch, and the backstop of rule 6 catches it only when the condition
  lasts a line timeout.
* Both lines have delivered a datagram since the arbiter synchronized when
  the normalizer restarts.
* ``LINE_TIMEOUT`` exceeds the supported skew, so no datagram of the old
  numbering reaches a line after the restart hold has ended.

The model leaves the following out.

* A run has one restart. Two restarts within one line timeout are not
  checked.
* The backstop of rule 6 is never enabled in the design model, because the
  first assumption lets the latch take every restart. It is exercised only
  by the testbench.
* The counters, the 64-bit wrap of sequence numbers, count-0 datagrams and
  the ``book_clk`` reset are not modelled. The arbiter starts unsynchronized
  and takes E from the first header it examines.
* Time is not modelled. The line timeout, the restart hold and the backstop
  timeout are events with the guards stated in 2.1.
* The segment stream is never stalled, and a gap marker is sent in the step
  that decides it.

2.4 Results
-----------

The runs below were made with rumur 2025.02.02, compiled with
``-O2 -mcx16``. The design model runs on two threads, and each variant on
one thread so that its trace is the shortest one.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Verifier time
     - Result
   * - design
     - 7,741,377
     - 45,986,133
     - 67 s
     - no error
   * - ``arbiter_no_resequence``
     - 88,718
     - 367,380
     - below 1 s
     - deadlock
   * - ``arbiter_no_latch``
     - 44,986
     - 175,934
     - below 1 s
     - message of a new numbering without a gap marker
   * - ``arbiter_no_hold``
     - 27,977
     - 105,867
     - below 1 s
     - message of the old numbering after the restart

The design run reports the cover points below, which show that each case of
the rules was reached.

.. list-table:: Cover points of the design run
   :header-rows: 1

   * - Cover point
     - Hits
   * - line dies inside a datagram
     - 3,231,398
   * - restart latched on a step
     - 2,729,648
   * - held line drops a datagram
     - 875,916
   * - held line meets its own step
     - 377,700
   * - restart hold ends
     - 590,008
   * - new numbering forwarded
     - 418,722
   * - gap, both lines beyond
     - 47,070
   * - gap, other line down
     - 63,764
   * - gap, waiting line full
     - 370,350

A first run with numbers 0 to 4 also ended with no error, after
56,400,557 states and 833 s on one thread. It exceeds the five-minute limit
and is not part of ``make model``.

2.5 Decisions
-------------

The model fixed the following points that the architecture leaves open.

* The restart latch replaces the wait for a line timeout as the normal way
  to take a restart. The backstop of the architecture remains for jumps that
  no line shows as a step.
* After a restart the other line is held, because its FIFO can still hold
  datagrams of the old numbering. They lie at or above the new E and would
  otherwise be forwarded as new messages or be taken as a hole.
* A held line leaves the hold at its own backward step, which latches no
  second restart. It also leaves the hold one line timeout after the
  restart, and its last end is then cleared. Without the clear, a copy of
  the first datagram of the new numbering that arrives after the hold
  would show a step and latch a false restart.
* A line that goes down keeps its last end and its hold. A line that
  returns after missing the restart then shows its step at once, and a held
  line that returns within the skew cannot deliver old datagrams as new
  ones.
* A held line that is up counts as neither down nor beyond E, so a hole on
  the other line waits for its step, for the line to go down or for the
  waiting FIFO to fill.

2.6 Arbiter Rules
-----------------

The arbiter of each segment keeps E and a synchronized flag, and for each
line a last end, held as the line's next number plus the messages left in
its open datagram, a hold flag and a timed-out flag. It has a
silence counter per line, one restart hold counter and one backstop
counter. The rules below are those of the design model, and the arbiter RTL
implements them. Each decision needs one header or head compare per line
per cycle.

#. **Line down and up.** A line is down while its receive clock is lost or
   its ``rx_clk`` domain is in reset, and its FIFO is flushed. It is also
   down once its FIFO has stayed empty for ``LINE_TIMEOUT`` book cycles,
   and it is up again as soon as its FIFO is not empty. Going down changes
   neither the line's last end nor its hold.
#. **Header.** When the header of a datagram with first number f and count
   c is at the head of line L, f is compared with the last end of L.

   a. If the arbiter is not synchronized, E takes f and the arbiter is
      synchronized. No gap marker is sent.
   b. If f is below the last end and L is held, the hold of L ends.
   c. If f is below the last end and L is not held, a restart is taken.
      E takes f, a gap marker is sent, ``RESEQUENCES`` and ``GAPS`` count
      it, the other line is held, and the restart hold counter starts.
   d. The last end of L then takes f + c. If L is still held, the header
      and its c messages are dropped and counted in ``DUPLICATES``.

#. **Head compare.** The head number n of a line that is not held is
   compared with E. A copy below E is dropped and counted in
   ``DUPLICATES``. A head equal to E is forwarded, counted in
   ``FORWARDED``, and E advances by one. When both lines hold E in the same
   cycle, line A's copy is forwarded and line B's copy becomes a copy. A
   head beyond E waits.
#. **Hole.** A line waits at a head n beyond E while the other line cannot
   supply E, because its head is not E, it is held or its FIFO is empty. A
   gap is declared when one of the following holds, and E takes the resume
   number. A gap marker carrying the resume number minus one goes out and
   ``GAPS`` counts it.

   a. The other line is up, not held, and its head is also beyond E. The
      resume number is the lower head.
   b. The other line is down. The resume number is n.
   c. The waiting line's FIFO is full. The resume number is the lower head
      beyond E, and ``SKEW_GAPS`` counts the gap as well.

#. **Hold end.** The hold of a line ends at its own backward step (rule
   2b) or ``LINE_TIMEOUT`` book cycles after the restart, whichever comes
   first. At the timeout the last end of the line is cleared to zero, so
   its next datagram cannot show a step. ``LINE_TIMEOUT`` must exceed the
   supported skew of 60 µs.
#. **Backstop.** When the head of an up line that is not held has stayed
   below E for ``LINE_TIMEOUT`` book cycles with nothing forwarded, while
   the other line is down, held, empty or also below E, a restart is taken
   as in rule 2c with E taken from that head.
#. **Gap marker.** A marker is sent two cycles after its decision, ahead of
   every later item, and the arbiter makes no other decision until the
   decoder takes it. A restart marker carries the new E minus one, modulo
   2^64.
#. **Reset.** A ``book_clk`` reset clears the synchronized flag, both last
   ends, both holds and every counter of the arbiter. An ``rx_clk`` reset of
   a line flushes that line's FIFO and changes no arbiter state.

2.7 Failing Variants
--------------------

Each variant changes one or more switches of the model, and
``make variants`` passes only when each one stops on the expected property
with a counterexample. Every counterexample is kept in
``build/model/<case>.log`` and is a testbench case in
``tests/cases/arbiter_model_cases.txt``.

.. list-table:: Variants
   :header-rows: 1

   * - Case
     - Switches
     - Property failed
     - Trace steps
   * - ``arbiter_no_resequence``
     - no latch, no backstop, long jump
     - deadlock (the arbiter froze)
     - 13
   * - ``arbiter_no_latch``
     - no latch
     - message of a new numbering without a gap marker
     - 12
   * - ``arbiter_no_hold``
     - no hold of the other line
     - message of the old numbering after the restart
     - 11

``arbiter_no_resequence`` is the arbiter before the resequence of the
architecture. Its long jump keeps the new numbering below the old E, as
when the normalizer restarts at 1 while 10,000,000 is expected.
``arbiter_no_latch`` keeps the backstop, which cannot fire within the
short jump.

2.8 Counterexamples
-------------------

The traces are given in model numbers. A datagram is written as its first
number and count, such as 0+1.

``arbiter_no_resequence``:

#. The normalizer sends 0+1, and both lines deliver it.
#. The arbiter examines line A's copy and takes E = 0. Line A dies, and its
   copy is flushed.
#. Line B's copy of 0 is forwarded, and E = 1.
#. The normalizer restarts. The new numbering holds only 0.
#. Line B delivers the new 0+1. Its header is examined, and 0 is below E,
   so it is a copy by its number.
#. Line B dies and line A loses the datagram. The run ends with the arbiter
   at E = 1 in the old numbering, and no gap marker was sent.

``arbiter_no_latch``:

#. The normalizer sends 0+1, and both lines deliver it.
#. The arbiter examines line A's copy and takes E = 0. Line A dies and
   returns, and its copy is flushed.
#. Line B's copy of 0 is examined but not yet forwarded.
#. The normalizer restarts and sends the new 0+1, which line A delivers.
#. Line A's new 0 equals E and is forwarded as if it were the old 0, with
   no gap marker.

``arbiter_no_hold``:

#. The normalizer sends 0+1, and both lines deliver it. Both headers are
   examined.
#. The normalizer restarts and sends the new 0+1, which line A delivers
   behind its old copy.
#. Line A forwards the old 0, and E = 1.
#. Line A's new 0+1 starts below its last end of 1, so a restart is taken,
   a gap marker is sent and E = 0.
#. Line B's old copy of 0, still queued, equals E and is forwarded as the
   new 0.

The full-size cases scale each trace to the formats and rates of the
appliance. A full datagram of 45 messages occupies a gigabit line for
12.176 µs, preamble and interframe gap included, so a line delivers
3.696 million messages a second. ``arbiter_no_resequence`` restarts at 1
while 10,000,000 is expected, and ``arbiter_no_latch`` restarts at 0 while
3,000 is expected and sends 0 to 2,999 within 0.82 ms, below the line
timeout of 1 ms. ``arbiter_no_hold`` lets line B lag by 40 µs, so three of
its old datagrams are still to come when line A shows the restart.
