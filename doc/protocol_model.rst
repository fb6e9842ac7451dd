Protocol models
===============

The ownership and snoop protocol of the engine is checked by two Murphi models
in ``model/``, explored exhaustively with the Rumur model checker. The message
model, ``rxe_messages.m``, holds the engine, the home, the device cache and one
other agent as agents that exchange messages, one message step at a time. The
pipeline model, ``rxe_pipeline.m``, steps the tag array, lookahead, head, snoop
and writeback stages of the engine cycle by cycle against a home and a device
cache that follow their rules. Both models check ownership, data, order and
progress at the smallest size at which requests collide.

Every fix that the design reviews asked for is a Boolean constant at the top of
its model. With every constant true the model describes the design as
specified. With one constant false the model describes the design without that
fix, and the checker must then find a counterexample. The constants
``HOME_RULE_1_HELD``, ``HOME_RULE_3`` and ``HOME_RULE_4`` take a home rule out
in the same way, and ``CHECK_REQUESTS`` switches the request checks off, so that
a fault run can be followed to its effect on ownership.

Running the models
------------------

The models need the Debian package ``rumur``, which provides ``rumur`` and
``murphi2murphi``. The make targets install nothing, and a missing tool fails
the run. You run the models from the top of the checkout:

.. code-block:: sh

   make model          # the three passing runs
   make model-faults   # one run per fix taken out, each must fail

Each run copies its model to ``build/model/``, sets the constants it changes,
generates the checker with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16 ... -lpthread`` and runs it under ``timeout 300``. A run prints
its steps as it goes and ends with one ``PASS`` or ``FAIL`` line. You find the
checker's full output, including any counterexample trace, in
``build/model/NAME.log``. You can change the thread count and the time limit
with ``MODEL_THREADS`` and ``MODEL_TIMEOUT``. The runs of one target go one
after another, so a target never uses more than ``MODEL_THREADS`` threads.

A passing run must end with "No error found", which includes every invariant,
every cover property and, where the run keeps it, the liveness property. A
fault run passes only when the checker stops on the error named for that fault
in ``model/model.mk``. Any other error, a time-out or a tool failure fails the
target.

Message model
-------------

The message model holds two entries and two lines. Every agent takes one step
at a time, and the checker tries every order of steps.

.. list-table::
   :header-rows: 1

   * - agent
     - state held
   * - engine
     - * per entry, its state (free, pending, granted, writing back), line,
         count of linked stores, merged data, request-needed, live request and
         snoop hold
       * the store queue, with each store's lookup stage
       * the ``rq_`` output stage
       * one snoop response slot per line
       * the ``wb_`` output stage
   * - home
     - owner of each line (home, this port, other agent), its snoop of each
       line, its memory, and the live requests of this port
   * - device cache
     - ownership, pin count and data per line
   * - other agent
     - takes a line that the home holds and gives it back

Requests and snoop responses travel to the home on one ordered link (rule 2).
Grants and snoops travel on separate channels, so a snoop can overtake a grant
when home rule 3 is taken out. The home keeps rule 1 in the form that the
interface specification gives it. When it presents a snoop, it drops the
requests of this port for that line that it holds and has not granted, and it
drops every request for the line that reaches it before the snoop's response.
A request accepted on ``rq_`` in the cycle in which the response's last beat
is accepted is ordered before that response on the link, so it is dropped too.
The home may snoop any line at any time, whether or not it granted the line to
this port, but never has two snoops of one line outstanding. A snoop response
without data for a line granted to this port makes the home recall the line
from the device cache, which gives it up once it holds no pin.

A message that the receiving state does not expect stops the checker with an
error, for example a grant to an entry that is not pending on the granted line,
a request for a line that the home has granted to this port, a pinned write to a
line without a pin, or a second snoop of a line whose response is outstanding.

Stores carry a version number per line, counted in arrival order, in place of
data. A round of at most four stores ends once every agent has settled, and the
versions then start again from zero, so the state space is finite while the
runs never end.

.. list-table::
   :header-rows: 1

   * - constant
     - value
   * - ``ENTRIES``, ``LINES``
     - 2, 2
   * - ``QUEUE_DEPTH`` (store queue)
     - 3
   * - ``STORE_BUDGET`` (stores in one round)
     - 4
   * - west link, grant channel, snoop channel, home request list
     - 3, 2, 2, 3 messages

In the start state the device cache owns line 0 with no pin, and the home holds
line 1.

Pipeline model
--------------

One rule of the pipeline model is one clock cycle. In every cycle the
environment chooses whether a store line arrives (either line, with one of two
beat masks), whether the home presents a grant for a live request and a snoop
of either line, and the levels of ``rq_ready``, ``sr_ready`` and ``wb_ready``.
The engine itself is deterministic, and holds the state below.

.. list-table::
   :header-rows: 1

   * - unit
     - state held
   * - tag array
     - per entry its state, line, count, request-needed, snoop hold and one
       bytes-held bit per beat
   * - banks
     - per entry and beat a data row and a mask row, which keep their
       contents when the entry frees
   * - store queue and lookahead
     - per line its address, version, beat mask and lookup stage (waiting,
       queried, pinned, linked to an entry)
   * - head
     - the line register, with the number of lines coalesced in it
   * - writeback
     - the staged copy with its valid bit, and the two-beat ``wb_`` output
       stage
   * - snoop
     - the ``sn_`` input flop, one response per line (waiting for a writeback,
       queued, sending) and the ``sr_`` output stage
   * - west inputs and outputs
     - the ``gt_`` input flop and the ``rq_`` output flop
   * - home and device cache
     - as in the message model, without the other agent, and with no delay
       between the home and the port

The tag array applies the events of one cycle to an entry in this order: grant
from the ``gt_`` flop, lookahead link or allocation, merge issued by the line
register, snoop match from the ``sn_`` flop, writeback commit. The snoop match
and the lookahead compare against the tags at the start of the cycle. The bank
performs an entry's accesses in the order they are issued, so the model
performs each access in the cycle that issues it. A line is two beats of one
byte each, and a data byte carries the line and the version of the store that
wrote it, or a mark for a byte that no store wrote. The banks start with that
mark in every data row and every mask bit set, which is the worst case of
random contents after power-up or a reset.

.. list-table::
   :header-rows: 1

   * - constant
     - value
   * - ``ENTRIES``, ``LINES``
     - 2 (one per bank, two banks), 2
   * - ``QUEUE_DEPTH`` (store queue)
     - 2
   * - ``STORE_BUDGET`` (stores in one round)
     - 3
   * - ``MASK_CHOICES``
     - 2 (first beat only, second beat only)

Three stores are the least at which two of the cases occur: a staged copy that
goes stale while a pinned line holds ``wb_``, and a snoop of a granted entry
before its first merge. The liveness check at three stores took longer than
five minutes, so ``make model`` runs the pipeline model twice, once at three
stores without the liveness property and once at two stores with it.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - message model
     - pipeline model
   * - ownership
     - no line has two owners among a granted or writing entry, the device
       cache and the other agent
     - every line has exactly one holder among the home, the ``gt_`` flop, a
       granted entry, a granted line in ``wb_``, a data response and the
       device cache
   * - data
     - once settled, the owner of every line holds its newest version
     - once settled, every byte holds the newest store that wrote it, and no
       byte that no store of the line wrote ever reaches the home or the
       device cache
   * - order
     - merges and writes never replace a newer version with an older one
     - the same, per byte
   * - grants
     - every grant finds its entry pending on the granted line, at most one
       live request per entry, and the engine and the home agree on which
       requests are live (except while a snoop of the line is on its way to
       the engine)
     - the same
   * - progress
     - from every state a settled state can be reached (liveness), and the
       checker's deadlock check
     - the same, in the run at two stores
   * - cases reached
     - a cover property for R1, R4, S1, S3 and S5
     - a cover property for R2, R3, R5, S2 and a snoop before the first merge

The deadlock check of Rumur finds states without a step that changes the state.
Because the home can always send another snoop, a stuck engine does not show up
as such a state, so the liveness property is the check that catches it.

The models leave out the following, which other checks have to cover:

- cache capacity, including the device cache's free unpinned way (rule 6) and
  any eviction by the device cache
- more than two lines and two entries, bank selection beyond two banks, and
  the store queue's full depth
- data width (one byte per beat, two beats a line)
- timing of the link to the home (the pipeline model delivers at once), of the
  ownership answer (one cycle after the query), of bank port arbitration and
  of the line register's hand-off to a bank or the pinned buffer, which the
  model takes as one update
- the resets, the register port and the error bits (the model stops on any
  grant that rule E would reject)
- the ``st_`` beat order and the pairing of beats, taken as one line a transfer

Results
-------

The runs below were made with ``make model`` and ``make model-faults`` on a
15-core machine with four checker threads and GCC 12.4. Counts vary a little
from run to run with more than one thread, and fault runs stop at the first
error found.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 1,168,432
     - 5,197,473
     - 31 s
     - pass
   * - ``pipeline`` (three stores, no liveness)
     - 1,795,032
     - 8,863,180
     - 58 s
     - pass
   * - ``pipeline_liveness`` (two stores)
     - 201,488
     - 811,796
     - 32 s
     - pass

``make model`` took 2 min 15 s and ``make model-faults`` 2 min 23 s in all. The
longest fault run, ``messages_no_home_rule_4``, explores the whole state space
before the liveness check fails, in 73 s.

Counterexamples with a fix taken out
------------------------------------

Every fault run below failed as expected. The trace is the short path that the
checker printed, described in words. With several threads the checker may
print another path of the same kind on another run. The last column names the
testbench test that replays it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 40 16

   * - constant set false
     - case
     - error
     - trace
     - test
   * - ``FIX_REQUEST_BIT``
     - R1
     - at most one live request per entry
     - A store to line 1 misses and allocates an entry, and its request waits
       in the ``rq_`` stage. A snoop of line 1 finds the entry pending and
       queues a second request beside the first. The first is accepted after
       the response has left and is live, and the second follows it, so the
       home holds two live requests for one entry.
     - ``snoop_race``
   * - ``HOME_RULE_1_HELD``
     - new
     - engine and home agree on live requests
     - A request for line 1 is accepted and reaches the home, which holds it.
       The home then snoops line 1 but keeps the request. The snoop finds the
       entry pending and sets request-needed, so the entry will send a second
       request while the home still holds the first.
     - ``snoop_race``
   * - ``FIX_SNOOP_HOLD``
     - S1
     - engine and home agree on live requests
     - A snoop of line 1 finds no entry. Before its response leaves, a store to
       line 1 allocates an entry, whose request is sent and accepted inside the
       window. The home drops it, but the engine takes it as live and waits for
       a grant that never comes.
     - ``snoop_race``
   * - ``FIX_HOLD_AT_ALLOCATION``
     - S1
     - engine and home agree on live requests
     - The same path with the hold applied to matching entries only. The entry
       allocated while the response is outstanding has no hold.
     - ``snoop_race``
   * - ``FIX_SAME_CYCLE_DROP``
     - S5
     - engine and home agree on live requests
     - A request waits in the ``rq_`` stage when a snoop of its line finds the
       entry pending. The request and the response's last beat are accepted in
       one cycle. The home drops the request, and the engine takes it as live.
     - ``snoop_race``
   * - ``FIX_OWN_QUERY``
     - R4
     - pinned write to a line that holds no pin
     - Two stores go to line 0, which the device cache owns. The second
       follows the first one's lookup and takes its owned answer without a
       query of its own. The first pinned write releases the only pin, and the
       second write finds none.
     - ``pinned_lines``
   * - ``HOME_RULE_3``
     - S3
     - single owner per line
     - The home grants line 1 and snoops it before the grant is accepted. The
       snoop finds the entry pending and answers without data. The grant then
       makes the entry granted, the home reads the response as a release,
       finds no pin in the device cache and gives line 1 to the other agent,
       which owns it together with the entry. The request checks fail earlier
       on this path, because the snoop also makes the entry request again, so
       this run sets ``CHECK_REQUESTS`` false to follow the case to its end.
     - ``grant_snoop``
   * - ``HOME_RULE_4``
     - (rule 4)
     - liveness property
     - The other agent keeps line 1, so a live request for it is never granted
       and the store never retires. This run only shows that the liveness check
       can fail, and it has no test.
     - none
   * - ``FIX_LINK_BEFORE_SNOOP``
     - R3
     - store merged into an entry that is not pending or granted
     - Entry 0 holds line 1 with one merged store. Its grant and a snoop of
       line 1 are accepted in one cycle. In the next cycle a second store to
       line 1 links to the entry while the snoop reads the count as zero,
       answers with data and frees the entry. The second store is then merged
       into the free entry and lost.
     - ``grant_snoop``
   * - ``FIX_COMMIT_AFTER_SNOOP``
     - R2
     - exactly one holder per line
     - Entry 0 is granted with a count of zero, and its line is staged. A snoop
       of the line matches in the cycle in which the commit is asked. The snoop
       answers with data and frees the entry, and the commit still loads
       ``wb_``, so the line has two holders.
     - ``writeback_stall``
   * - ``FIX_STAGED_COPY``
     - S2
     - settled line holds the newest store
     - A pinned line occupies ``wb_``. Entry 0 is granted with a count of
       zero, and the writeback stage reads it in the cycle in which a third
       store links to it. The store is merged, the count returns
       to zero, and the stale copy is committed and written. The entry frees
       with the third store's byte only in the bank.
     - ``writeback_stall``
   * - ``FIX_BYTES_HELD``
     - R5
     - line receives a byte that no store of the line wrote
     - An entry is allocated over the start state's mask rows, in which every
       bit is set, for a store that writes one beat. Nothing clears the other
       beat's bit, so after the grant a snoop returns both beats as held, and
       the home receives a random byte.
     - ``byte_masks``, ``reset_main``
   * - ``FIX_RESPONSE_MASK``
     - new
     - line receives a byte that no store of the line wrote
     - Two pinned stores hold the head while a third store allocates an entry,
       whose grant arrives before its merge. A snoop takes the granted entry
       and returns the stale mask rows, because the response mask is not gated
       by the clear bytes-held bits.
     - ``byte_masks``
   * - ``FIX_ALLOCATION_SEES_MATCH``
     - new
     - engine and home agree on live requests
     - A snoop of line 1 is accepted, and in its match cycle a miss answer
       allocates an entry for line 1. The match does not see the new tag, and
       the allocation compares only with the response queue, so the entry has
       no hold. Its request is accepted inside the window and dropped by the
       home only.
     - ``snoop_race``

The cases marked "new" were found while the models were written. The fixes they
need are in the list below.

Decisions for the specification
-------------------------------

The plan does not settle the following points. The models take them as stated
here. Decisions 1, 3, 4 and 5 are backed by the fault runs above.

1. Home rule 1 must have the form that the interface specification gives it.
   When the home presents a snoop it also drops the requests of this port for
   that line that it holds and has not granted. With the weaker form, in which
   only requests received while the snoop is outstanding are dropped, a request
   accepted before the snoop stays live, and the snoop's setting of
   request-needed sends a second one (``HOME_RULE_1_HELD`` above). With the
   strong form, a snoop that finds its entry pending leaves it with no live
   request and with request-needed set, as the snoop table of the interface
   specification (Snoops) says.
2. The home drops a request accepted on ``rq_`` in the snoop's acceptance cycle
   or in its match cycle, while the hold bit is set only at the match. The
   engine needs no extra term for this, because the match sets request-needed
   on the pending entry. When the acceptance and the match fall in one cycle,
   the match's setting of request-needed wins over the acceptance's clearing.
3. At allocation the new line is compared with the snoop in the match stage as
   well as with every response in the response queue and the ``sr_`` stage.
4. The mask of a data response is the mask row gated by the bytes-held bit of
   each beat. A granted entry snooped before its first merge answers with two
   beats and a zero mask. ``wb_mask`` is gated the same way.
5. Every merge writes both beats of its entry. The first merge into a beat
   whose bytes-held bit is clear writes the data row and the whole mask row,
   also for a beat whose ``st_mask`` is zero, and sets the bit. The RTL writes
   neither row for such a beat and leaves its bit clear. The ports see the same
   masks either way, because a clear bit gates the mask to zero and the next
   merge with a non-zero mask then writes the whole rows.
6. The count of an entry covers the lines linked to it that the line register
   has not yet issued to the bank, including the lines coalesced in the
   register. It falls when the register issues its merge.
7. The update order of one cycle is grant, lookahead link or allocation, merge
   issue, snoop, commit. A merge issued before the snoop in that order is part
   of the snoop's data, and a later one goes into the cleared entry.
8. The writeback stage reads an entry that is granted with a count of zero at
   the start of the cycle. A link, merge issue or snoop on that entry in the
   cycle of the read or later clears the copy's valid bit. The commit reads the
   bit as it was at the start of its cycle, so a snoop in the commit cycle is
   refused by the snoop term of rule D.
9. In the pipeline model the writeback stage asks for a commit only when the
   ``wb_`` stage is empty at the start of the cycle and no pinned line is sent
   to it in that cycle, and a pinned line from the head has priority for
   ``wb_``. This simplifies the design, which asks for a commit as soon as a
   staged copy is complete and then offers the committed copies and the pinned
   line on ``wb_`` through one round-robin arbiter. A refused commit drops the
   copy, and the stage may read again from the next cycle.
10. A lookup that waits for an earlier lookup of the same line acts on its
    answer one cycle after the answer arrives. A lookup that meets an entry
    writing back waits until the entry frees at its last ``wb_`` beat.
11. A snoop that finds its entry writing back queues its response without data
    in the cycle after the last ``wb_`` beat is accepted.
12. The request picker works from the request-needed and hold bits at the start
    of the cycle, and the ``rq_`` stage may load a new request in the cycle in
    which its content is accepted. A dropped request can be sent again as soon
    as its entry has no hold.
13. The home is assumed to snoop this port for any line at any time, also for a
    line it has not granted, but never to have two snoops of one line
    outstanding, and never to present a grant for a line while its snoop of
    that line to this port is outstanding. The interface specification gives
    them as home rule 3.
14. The device cache gains a line only through a granted write of this
    engine, unless it already held the line, and gives a line up only when the
    home recalls it and no pin is held.
