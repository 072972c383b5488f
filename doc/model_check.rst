Protocol model check
====================

The token, steer and arbitration protocol between the access and execute sides is
checked with two Murphi models. They were written from the plan at the same time as the
sequencers' RTL, not before it, and what they found went into the specification and the
RTL afterwards (the access side now empties the in_free queue when it takes a steer). Both run at the smallest size
at which requests collide: two input slots, two result slots, two-entry token queues and
a one-entry steer queue. ``make model`` generates each verifier with rumur, compiles it
with ``gcc -O2 -mcx16`` under build/model/ and runs it on four threads with a 300 s
limit. An error, a crash or a run past the limit fails the target. ``make model-faults``
runs the deliberately wrong copies in tests/cases/ and passes only when each one ends with
the error named on its second line.

Message model
-------------

model/ssq_messages.m has no clock. Each rule is one event on one side or on the bus,
and any enabled event can come next, so every order of messages is tried.

- in_ready and in_free tokens carry a slot, a tile number (0 to 3, wrapping) and an
  epoch bit. out_ready and out_free carry a slot. The steer carries its kind, the named
  descriptor (as the number of its first tile), the returned slots and the new epoch.
- The access side claims any free slot for the next tile, which covers the
  specification's order, queues its read, and posts
  in_ready once the data has landed. It queues each result tile as two write bursts and
  returns the result slot once the last burst has been read out of the bank.
- The arbiter issues one request per event, and a waiting read holds back every write. At
  most four reads (two fills of each of two epochs) and two writes are open.
- Read data returns in request order. A read samples memory when its data lands, so it
  passes every write whose response has not yet returned.
- Memory is one region. Its version is counted against the last in-place steer, as the
  number of result bursts posted before that steer whose responses are still due. A read
  that samples while this count is not zero sees an old version.
- Execute takes a result slot, starts tiles in order, and finishes a tile by posting
  out_ready and in_free together. A branch can be taken in the middle of a tile. An
  in-place steer can follow a finished tile or a branch.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - slot ownership
     - every input and result slot has exactly one owner, which is the access side,
       execute, a token of a live epoch or a pending steer, so a lost or an invented token
       fails too
   * - port A
     - read data never lands in the slot that execute is reading
   * - data
     - landed data belongs to the slot's tile, and execute never starts a tile read before
       the last write to its region
   * - order
     - within an epoch, tiles start in order from the named descriptor
   * - unexpected messages
     - an in_free or a steer naming a slot that execute does not own, read data with no fill
       waiting, a steer of the wrong epoch and a push into a full queue are errors
   * - deadlock
     - every state has a successor, and from every state execute can start a tile again

Pipeline model
--------------

model/ssq_pipeline.m is one rule, a clock cycle. Its parameters are the inputs of the
cycle: ``arready``, ``rvalid``, ``bvalid``, a coefficient write, the group length of a new
tile (one or two bundles) and what follows a level's last bundle (nothing, a branch not
taken, a branch taken, a branch into an in-place descriptor, or an in-place descriptor at
the tile's end). A parameter that cannot matter in a state is pinned to one value.

- E0 decides from registers only: the in_ready count and head epoch, out_free, the loop
  terminal flags, the write-back flag, the coefficient request and the issue state.
- E1 to E6 are valid bits with the bundle's input slot (to E1) and, for a closing
  bundle, its result slot. A closing bundle is written back in W1 and W2.
- At a level end with a branch test, and at every tile end, issue waits until E1 to E6,
  W1 and W2 are empty. The tile's in_free and out_ready then go out together, and the
  next tile starts two cycles later.
- The access side takes a steer, loads the named descriptor, fetches into slot 0 first and
  then alternately, and passes read requests through a two-entry read queue and the
  arbiter to the ``m_axi_ar*`` register. Read beats are registered and written to port A
  in the next cycle, and beats owed at a steer are counted and dropped.
- Result tiles go through the four-entry write queue. Write data is read from the result
  bank on port B in the cycle after the arbiter picks the burst.

The stalls are the ones the specification states: the write-back flag, the coefficient
request, an empty in_ready or out_free, the wait for write-back at a level end and the
tile gap. There is no bypass.

The model checks that the two ports of an input or result bank never address one slot
in one cycle, that port A writes only a slot being filled and write-back only the result
slot that execute holds, that a group's result is never overwritten before W2, and the
ownership invariants of the message model. Every dropped beat must belong to a cancelled
fill, and every kept beat to a live one. Recovery must take at most six cycles while
``arready`` has been high. A branch is timed from the cycle it is posted, and an in-place
steer from the later of that cycle and the cycle of its last write response. From every
state, issue must be able to continue.

Results
-------

Figures are from ``make model`` on four threads. The state search is the short part, and
most of the time goes on the liveness proof.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state search
     - total run
     - result
   * - messages
     - 1,207,572
     - 5,546,897
     - 7 s
     - 28 s
     - no error
   * - pipeline
     - 349,345
     - 3,349,445
     - 14 s
     - 79 s
     - no error

Generating and compiling both verifiers adds about 25 s. The ten deliberately wrong
models each fail within a second on one thread, and ``make model-faults`` takes under two
minutes, most of it compiling.

The longest recovery is five cycles, for a branch and for an in-place steer alike. With
the limit lowered to five the pipeline model passes, and at four it fails. The five
cycles are:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - E0 posts the steer and empties in_ready
   * - 1
     - the access side takes the steer, takes back both slots, loads the drop count and
       empties in_free
   * - 2
     - the named descriptor is loaded
   * - 3
     - the first read request enters the read queue
   * - 4
     - the arbiter loads the ``m_axi_ar*`` register
   * - 5
     - ``m_axi_arvalid`` is high

A register between the arbiter and the manager would make this six, which is the limit
with nothing to spare.

What the models leave out
-------------------------

- A fill is one read burst of two beats and a result tile two write bursts. In the RTL
  they are up to 64 bursts of four beats each, and the beat count only scales the drop
  counter.
- Tiles have two groups of one or two bundles each, and a descriptor has no length, so a
  steer can follow any tile.
- Addresses and pixel data are not modelled. The data check rests on tile numbers and
  region versions.
- Write responses may come in any cycle after the burst is issued, and ``awready`` and
  ``wready`` are high. The manager's spacing of one read burst every two cycles is left out.
  It cannot delay the first re-issued read, because no read is issued in the three
  cycles before it.
- AHB, resets, the coefficient bank's own port and the stream's end are left out, and so
  are ECO one's write-first arbitration and ECO two's lane clock gate. Each ECO needs its
  own run of the pipeline model before its patch is written.

Decisions
---------

The models needed these rules, which the specification must state:

#. The access side takes back both input slots when it takes a steer, as the
   specification has it. Freeing only the slots that the steer names and the fills it
   cancels loses a slot whenever an in_free of the old epoch arrives after the steer and
   is dropped (MC-5).
#. Taking a steer also empties in_free, because every token still in it is of the old
   epoch. An in_free that waits there while a branch and the in-place steer that follows
   it are taken matches the 1-bit epoch again, and it would free a slot that is being
   refilled (MC-6).
#. The rule that tokens of the old epoch are dropped holds for in_ready and in_free only.
   An out_ready of the old epoch is drained at the old descriptor's addresses, so the
   row "steer and tokens in flight" of the interface note must say so.
#. A token that the access side pushes in the steer's cycle, or before it takes the steer,
   is stale. Execute drops it, one per cycle, and the access side has it back already.
   The steer's returned-slot list leaves out stale tokens. Since the access side takes
   back both slots, the list serves only as a check.
#. Stale tokens hold in_ready entries until execute drops them, so the access side must
   honour the full flag after a steer as at any other time.
#. A steer whose in-place drain has already finished goes straight to the descriptor load.
   Through the drain wait it took six cycles, which is the limit.
#. An in-place steer leaves in the same cycle as the previous tile's out_ready and in_free.
   The access side sees out_ready at the same time as the steer, so it waits for that
   tile's writes.
#. A branch into an in-place descriptor posts the in-place steer two cycles after the
   branch's, when the steer queue is free again. The access side takes it before its
   fetch restarts, so the read limit is never reached in the pipeline model.
#. E0 needs one input that the plan's list leaves out: the pipeline-empty term, an OR of
   the E1 to E6 valid bits and the write-back phase, used at level ends.
#. The dropped beats are counted, and the restart must not wait for them. Waiting for the
   old data makes recovery as long as the read latency (MC-10).
#. For an in-place steer, the six-cycle limit counts from the cycle of the last write
   response. The previous tile's writes always drain first, because the steer follows
   its out_ready.

Counterexamples and testbench cases
-----------------------------------

Each row is a deliberately wrong model in tests/cases/ and the bench case that its
trace gives. Unless the row says otherwise, ``m_axi_arready`` is high, the memory model
serves a read ahead of earlier writes, and the bench asserts that no bank has both ports
on one slot in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 22 40 32

   * - case
     - wrong model
     - setup and events
     - expected
   * - MC-1
     - model_restart_write_queue (DR-2)
     - One tile in slot 0, then an IN_PLACE execute descriptor that re-reads the region of
       that tile's results. ``awready`` is held low, so the result tile is still in
       out_ready when the steer arrives.
     - no ``arvalid`` of the restarted fetch before the last ``bresp`` of the result tile,
       and the tile read back holds the new results
   * - MC-2
     - model_restart_no_response (DR-2)
     - As MC-1, with every write burst issued and ``bresp`` delayed by 30 cycles.
     - restarted ``arvalid`` five cycles after the last ``bresp``, with the new data
   * - MC-3
     - model_restart_during_drain
     - As MC-1, with the steer arriving while the drain loop is part way through the
       result tile, with the bursts queued so far already answered.
     - restart waits for the ``bresp`` of every burst of the tile
   * - MC-4
     - model_no_epoch_check (DR-1)
     - Two tiles fetched into slots 0 and 1. A branch is taken at a level end of tile 0,
       and the ``rvalid`` delay of tile 1 is swept so that its in_ready push falls on the
       steer's cycle and on each of the three cycles after it.
     - tile 1 is never processed, and the first tile after the branch is the first of
       STEER_ACC, in slot 0
   * - MC-5
     - model_exact_return
     - One tile in slot 0, followed by an IN_PLACE descriptor, so the tile's in_free and
       the in-place steer leave in one cycle.
     - slot 0 is taken back although its in_free is dropped, the restarted fetch fills
       slot 0 and then slot 1, and the stream completes
   * - MC-6
     - model_in_free_kept
     - Tile 0 ends normally, and tile 1 branches after its first group into a descriptor
       with IN_PLACE set, so two steers follow each other.
     - in_free is empty in the cycle after each steer is taken, each slot is filled once
       per tile, and the stream completes
   * - MC-7
     - model_no_beat_count
     - Both fills issued. Slot 0's data is in and slot 1's beats are held back. Execute
       branches in tile 0, and the held beats arrive after the steer is taken.
     - the held beats cause no port A write, and the restarted fills get only their own
       beats
   * - MC-8
     - model_no_writeback_flag (DR-7)
     - A 1x1 kernel, so every bundle closes a group.
     - a closing bundle never issues in the cycle after another, every result word has
       both halves, and issue is near 50%
   * - MC-9
     - model_tokens_before_writeback
     - A tile of two 1x1 groups, with the next tile waiting.
     - in_free and out_ready leave only after W2 of the last group, and the first port B
       read of that result slot comes later
   * - MC-10
     - model_restart_after_read_drain
     - Branch at the end of the first group while the other slot's fill is outstanding
       and ``rvalid`` is held low for 20 cycles.
     - RECOVERY reads 5, and the restarted ``arvalid`` comes before the held beats, which
       are then dropped

Two bench cases also follow from the passing models. A branch with ``arready`` high gives a
RECOVERY of 5. A branch into an in-place descriptor gives 5 from the in-place steer.
