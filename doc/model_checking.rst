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

The refill searches the bitmap in one step. It takes the quantity from the
window when the slot holds the target and otherwise reads the SRAM through
the message port. Fills go through the fill port and are applied through
the window write port.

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
     - the target of a refill read is the best occupied tick beyond the
       last entry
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
  image. Other ladders of the engine appear only as delay in the queues.
* A run has at most 3 messages and 2 recenters after a warm start, because
  4 messages take far longer than the five-minute limit. Add and reduce
  move the quantity by one, so a reduce below zero never happens.
* The epoch never wraps within 2 recenters. The wrap is handled by rule 12
  of 1.7, which the model does not check.
* The refill generation is taken as the lowest one not in flight, which
  stands for a counter that is wide enough.
* The bitmap search is one step. The two dependent group reads of a
  refill and a search that spans several cycles are not modelled.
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

The runs below were made with rumur 2025.02.02 on two threads. A state is
136 bits, and the design model needs about 360 MB.

.. list-table:: Design model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Verifier time
     - Result
   * - design
     - 5,857,992
     - 18,907,495
     - 73 s
     - no error
   * - clear does not cancel the refill
     - 5,897,278
     - 19,034,077
     - 66 s
     - no error
   * - empty target installed
     - 5,857,992
     - 18,907,495
     - 70 s
     - no error

The second and third runs clear ``REFILL_CLEAR`` or ``EMPTY_CHECK`` by hand.
They show that the clear cancellation and the check of an empty target each
cover a clear alone, and the design keeps both (rule 9). A further run with
a message request queue of one entry (``DEPTH`` 1) stopped on a deadlock
after 478,163 states (rule 14).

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
     - 303,142
     - 2 s
   * - ``engine_fill_race_2``
     - fill barrier
     - window slot holds the book quantity
     - 245,286
     - 1 s
   * - ``engine_fill_race_3``
     - fill epoch check
     - window slot holds the book quantity
     - 691,480
     - 6 s
   * - ``engine_refill_race_1``
     - new level before the target enters the cache
     - cache holds the best levels
     - 1,081,867
     - 10 s
   * - ``engine_refill_race_2``
     - change of the target corrects the refill
     - cache holds the best levels
     - 1,062,287
     - 10 s
   * - ``engine_refill_race_3``
     - clear cancels the refill, empty target check
     - cache holds the best levels
     - 1,022,630
     - 9 s
   * - ``engine_refill_race_4``
     - refill generation check
     - cache holds the best levels
     - 4,457,594
     - 51 s
   * - ``engine_forward_race_1``
     - controller forwarding
     - message read returned an old quantity
     - 302,222
     - 2 s

Dropping the tag check alone gives the same trace as
``engine_fill_race_1``, so it has no case of its own.

1.6 Counterexamples
-------------------

The traces are given in model ticks. A quantity is written as tick = value.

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

The full-size cases map model ticks 0 and 2 to two ticks 512 apart, so they
share a slot, and model tick 1 to a tick inside the window at both bases. A
recenter is caused by a message that moves the best level more than 64
ticks. The two cache entries of the model stand for the two spares, so the
refill and forwarding cases place ten better levels ahead of the model's
ticks. The fill cases place twelve better levels ahead of the racing tick,
which keeps it out of the cache, so a stale slot is read when the tick is
later refilled. Each case ends by removing the best levels until the
affected tick is published, and it lists the timing that the generator
must sweep.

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
   epoch is 4 bits and wraps. The engine keeps ladder, tick and epoch of
   each fill in flight in an in-order list of at most four entries, so
   ``f_tag`` carries only the list index, and a recenter of a ladder voids
   that ladder's entries so that a wrapped epoch can never match.
#. The controller performs the message port in order. A read issued while
   a write to the same word is between issue and storage returns that
   write's data.
#. A response is never refused. When the message port cannot take the
   write of a message whose read has returned, the engine holds the write
   until the port is ready. A design that refuses the response instead
   deadlocks when a refill read is queued behind the message read in a
   one-entry request queue.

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
     - none
   * - clear
     - the refill is cancelled and the read is abandoned
