Interface
=========

The ``rxe`` block is the store receive engine of one coherent link port. It
takes 64-byte store lines from the link layer on its west edge, asks the
device cache on its east edge whether it already owns each line, requests
ownership from the home for the lines it does not, merges the stores into
pending-ownership entries while the requests are out, and writes each line
into the device cache once it is owned. The home snoops the engine on the west
edge, and the engine answers from its entries. Control, status and counters
are reached through a register port on a separate clock.

This document gives what you see at the ports and registers, so that you can
build a testbench and a reference model from it alone.

Conventions
-----------

The block has one parameter, ``POT_ENTRIES``, the number of entries in each
of the four banks (24 to 32, default 24). An entry id is ``{bank[1:0],
index[4:0]}``, and an id names an entry only when its index is below
``POT_ENTRIES``.

A byte address has 46 bits. Its line address is bits [45:6] (40 bits), bit 5
selects the beat (beat 0 holds bytes 0 to 31 of the line, beat 1 bytes 32 to
63), and bits [4:0] are not used. Within a beat, data bits ``[8*i+7:8*i]`` are
byte ``i`` and mask bit ``i`` enables or marks it. Data bytes whose mask bit is
0 carry no meaning on any channel.

A cycle is one period of ``clk`` unless the register port is meant, where it
is one period of ``reg_clk``. When this document says "cycle n", it counts in
``clk`` cycles from the cycle named.

Ports
-----

All west and east channels are in the ``clk`` domain. The register port is in
the ``reg_clk`` domain. The inputs of the west and east channels go straight
into flops, and their outputs come straight from flops. The only
logic between a pin and its flops is the ready term of an output stage, and
two ready inputs reach further: ``sr_ready`` the tag array's hold flops, and
``wb_ready`` the head's read issue and the pinned buffer's load.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 8 58

   * - port
     - edge
     - dir
     - width
     - meaning
   * - ``clk``
     - southwest corner
     - in
     - 1
     - main clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - south
     - in
     - 1
     - main-domain reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - south
     - in
     - 1
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - south
     - in
     - 1
     - register-port reset, active low, asynchronous at the pin
   * - ``scan_en``
     - south
     - in
     - 1
     - scan shift enable (test enable of the clock gates, and of the scan
       flops once scan is inserted)
   * - ``test_mode``
     - south
     - in
     - 1
     - 1 in scan modes, where the reset synchronizers pass the pin resets
       straight through
   * - ``scan_in``
     - south
     - in
     - 8
     - scan chain inputs, one a chain (not read by the RTL)
   * - ``scan_out``
     - south
     - out
     - 8
     - scan chain outputs (0 in the RTL, since the chains are stitched in
       the flow)

In functional operation ``scan_en`` and ``test_mode`` must be 0.

Store channel
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 62

   * - port
     - edge
     - dir
     - width
     - meaning
   * - ``st_valid``
     - west
     - in
     - 1
     - a store beat is offered
   * - ``st_ready``
     - west
     - out
     - 1
     - the engine takes the beat
   * - ``st_addr``
     - west
     - in
     - 46
     - byte address with the line in [45:6] and the beat in [5] ([4:0]
       ignored)
   * - ``st_data``
     - west
     - in
     - 256
     - beat data
   * - ``st_mask``
     - west
     - in
     - 32
     - byte enables of the beat (may be 0)

Home channels
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 62

   * - port
     - edge
     - dir
     - width
     - meaning
   * - ``rq_valid``
     - west
     - out
     - 1
     - an exclusive request is offered to the home
   * - ``rq_ready``
     - west
     - in
     - 1
     - the home takes the request
   * - ``rq_addr``
     - west
     - out
     - 40
     - line address of the request
   * - ``rq_id``
     - west
     - out
     - 7
     - entry id of the request
   * - ``gt_valid``
     - west
     - in
     - 1
     - a grant of ownership is offered (no data)
   * - ``gt_ready``
     - west
     - out
     - 1
     - high whenever the clk domain is out of reset
   * - ``gt_id``
     - west
     - in
     - 7
     - entry id from the request being granted
   * - ``sn_valid``
     - west
     - in
     - 1
     - a snoop is offered
   * - ``sn_ready``
     - west
     - out
     - 1
     - the engine takes the snoop
   * - ``sn_addr``
     - west
     - in
     - 40
     - line address of the snoop
   * - ``sn_id``
     - west
     - in
     - 8
     - snoop tag, returned in ``sr_id``
   * - ``sr_valid``
     - west
     - out
     - 1
     - a snoop response beat is offered
   * - ``sr_ready``
     - west
     - in
     - 1
     - the home takes the beat
   * - ``sr_id``
     - west
     - out
     - 8
     - ``sn_id`` of the snoop answered, on each beat
   * - ``sr_data_en``
     - west
     - out
     - 1
     - 1 on both beats of a response with data
   * - ``sr_data``
     - west
     - out
     - 256
     - line data of the beat (responses with data)
   * - ``sr_mask``
     - west
     - out
     - 32
     - bytes held in the beat (0 in a response without data)
   * - ``sr_last``
     - west
     - out
     - 1
     - 1 on the only beat of a response without data and on the second
       beat of a response with data

Device-cache channels
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 62

   * - port
     - edge
     - dir
     - width
     - meaning
   * - ``wb_valid``
     - east
     - out
     - 1
     - a writeback beat is offered to the device cache
   * - ``wb_ready``
     - east
     - in
     - 1
     - the device cache takes the beat
   * - ``wb_addr``
     - east
     - out
     - 40
     - line address, equal on both beats
   * - ``wb_data``
     - east
     - out
     - 256
     - beat data
   * - ``wb_mask``
     - east
     - out
     - 32
     - bytes to write in the beat (may be 0)
   * - ``wb_last``
     - east
     - out
     - 1
     - 0 on beat 0, 1 on beat 1
   * - ``wb_pinned``
     - east
     - out
     - 1
     - 1 for a pinned store line, whose write releases one pin, and 0 for
       the merged line of a granted entry (equal on both beats)
   * - ``oq_valid``
     - east
     - out
     - 1
     - an ownership query is offered
   * - ``oq_ready``
     - east
     - in
     - 1
     - the device cache takes the query
   * - ``oq_addr``
     - east
     - out
     - 40
     - line address of the query
   * - ``oa_valid``
     - east
     - in
     - 1
     - an ownership answer is offered, in query order
   * - ``oa_ready``
     - east
     - out
     - 1
     - high whenever the clk domain is out of reset
   * - ``oa_owned``
     - east
     - in
     - 1
     - 1 when the device cache owns the line and has taken one pin on it

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 62

   * - port
     - edge
     - dir
     - width
     - meaning
   * - ``rg_req``
     - south
     - in
     - 1
     - request level of the four-phase handshake
   * - ``rg_ack``
     - south
     - out
     - 1
     - acknowledge level
   * - ``rg_we``
     - south
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``rg_addr``
     - south
     - in
     - 8
     - byte address of a 32-bit register ([1:0] ignored)
   * - ``rg_wdata``
     - south
     - in
     - 32
     - write data
   * - ``rg_rdata``
     - south
     - out
     - 32
     - read data, valid while ``rg_ack`` is high (0 for a write)

Channel rule
------------

Every west and east channel is a valid/ready channel. A transfer happens in a
cycle in which valid and ready are both high. Once valid is high, it and its
payload must stay unchanged until the transfer. Ready may be high or low
without valid, and may rise and fall freely while valid is low.

No ready of the engine depends on the valid of its own channel in the same
cycle. The engine drives each ready from flops or from state held in flops,
together with its reset term. The engine never waits for a neighbour's ready
before raising its own valid, and never withdraws a valid. The neighbours
must keep the same rule for the valids they drive, and may drive their own
readys (``rq_ready``, ``sr_ready``, ``wb_ready`` and ``oq_ready``) from
anything, the engine's valids included.

Stores
------

A store line is sent as two transfers on ``st_``, beat 0 (``st_addr[5]`` = 0)
followed by beat 1 (``st_addr[5]`` = 1), with equal ``st_addr[45:6]``. The two
beats are consecutive transfers. Idle cycles may come between them, but no beat
of another line may. A beat may have ``st_mask`` = 0, and so may both beats of
a line. The engine can take one beat a cycle.

Each accepted beat goes into an input flop and is written into the store
queue in the next cycle. ``st_ready`` comes from a flop. It is low from the
cycle after the queue holds 64 lines, counting a line from the write of its
first beat, until the cycle after the head has read a line out of the queue.

The engine takes ``st_`` transfers in pairs. The first transfer after reset
opens a pair, the next one closes it, and so on. A transfer whose
``st_addr[5]`` does not match its place in the pair (0 for the first, 1 for
the second) sets ERROR[2] and is still written as the beat of its place.
The line address of the pair is that of its first transfer, and the line
address of the second transfer is not checked.

Stores to one line are merged in the order they are accepted. Where a later
store enables a byte, it replaces the byte of an earlier one. The order in
which different lines reach the device cache is free.

Ownership and writeback
-----------------------

The engine keeps store lines in a queue of 64 lines and looks at them in
arrival order. For a line that has no entry and no query in flight, the engine
sends a query on ``oq_``. Otherwise one of the following happens:

* If the entry for the line is pending or granted, the store is linked to it,
  and no query is sent.
* If the entry for the line is writing back, the store waits until the
  writeback ends, and the line is then handled afresh.
* If a query for the line is in flight, the store waits for its answer. After
  a not-owned answer it links to the new entry. After an owned answer it sends
  a query of its own.

An owned answer means that the device cache owns the line and has taken one
pin on it for this store line. The store line is then written to the device
cache as a pinned write (``wb_pinned`` = 1) with its own two beats and masks,
which releases that pin. Pinned writes are not merged with one another. A
not-owned answer allocates an entry for the line, and the store is linked to
it. The entry is taken from the first bank with a free entry, searching round
robin from the bank after that of the last allocation, and is the lowest free
index in that bank. After reset the search starts at bank 0. While no entry is
free the answer waits, and the answers behind it wait too, because answers are
acted on in query order.

An allocated entry is pending. It sends one request on ``rq_`` with its line
address and id, and waits for a grant on ``gt_`` that names its id. Stores
linked to the entry are merged into its bank while it waits. Once the entry is
granted and every store linked to it has been merged, its line is written to
the device cache (``wb_pinned`` = 0) with ``wb_mask`` giving the bytes held,
and the entry frees after the last beat is accepted. ``wb_mask`` shows only
bytes that a store has merged. A beat into which no store has merged has
``wb_mask`` = 0, whatever the mask macro holds.

A writeback is sent as two transfers on ``wb_``, beat 0 with ``wb_last`` = 0
followed by beat 1 with ``wb_last`` = 1, with equal ``wb_addr`` and
``wb_pinned``. While ``wb_ready`` is high, beat 1 follows beat 0 in the next
cycle, and no beat of another line comes between them in any case. Writes of
one line leave in the order of the stores that they carry.

The writeback stage holds up to four granted lines, one from each bank, and
one pinned line from the head, and the ``wb_`` output stage holds one more
line, granted or pinned. The stage offers its lines on ``wb_`` in round-robin
order. Beat 1 of a line is offered in the cycle after its beat 0 is accepted.
A granted entry frees, and a snoop response that waits for it is released, in
the cycle after its last beat is accepted.

The engine holds up to 8 queries, each from the lookup that queues it until
its answer has been acted on, and queues no further query while it holds 8.
At most 8 queries are therefore without an answer, and the engine reaches 8
when answers are slow. ``oa_ready`` is high outside reset, so answers are not
held back. An answer accepted while the engine holds no query is ignored.

Entries
~~~~~~~

An entry is free, pending, granted or writing back. Beside its state it holds
a line address, a request-needed bit, a count of queued stores linked to it, a
bytes-held bit for each beat and a snoop hold.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - meaning
   * - free
     - not in use
   * - pending
     - allocated and waiting for its grant, with its request queued
       (request-needed set) or live
   * - granted
     - owned, and written back once its count is zero
   * - writing back
     - committed to ``wb_``, and freed when the last beat is accepted

The request-needed bit is set at allocation and when a snoop finds the entry
pending or finds it granted with stores still linked. It is cleared only when
a request is accepted on ``rq_`` and counts as live (engine rule B), so an
entry never has more than one request queued or live. An entry frees only
when it has no live request.

Each entry's state is written once a cycle. The events of one cycle on one
entry take effect in this order:

#. grant
#. lookahead link
#. snoop
#. writeback commit

A commit is refused when a snoop hits the entry in that cycle, when its count
is above zero, or when the copy read for the writeback is no longer valid.
A refused line is dropped from the writeback stage, and the entry stays
granted and is read again once its count is zero. Only a committed line is
offered on ``wb_``.

Snoops
------

A snoop is matched against all entries in the cycle after it is accepted. The
outcome depends on the state of the entry for its line at that match, after
any grant and link of the same cycle have taken effect.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - entry at the match
     - response
     - entry afterwards
   * - no entry
     - one beat, no data
     - unchanged
   * - pending
     - one beat, no data
     - pending, request-needed set, request held until the response's
       last beat is accepted
   * - granted
     - two beats with the merged data and the bytes held
     - pending with request-needed set if its count is above zero, else
       free, with its bytes-held bits cleared in either case
   * - writing back
     - one beat, no data, after the writeback's last beat is accepted
     - free (when the writeback ends)

The response to a granted entry holds every store whose merge was issued to
the bank before the match. Stores linked to the entry but merged later go to
the entry as it is re-requested, and are written back after its next grant.
A store line whose second beat is accepted after the snoop is accepted is
never in that snoop's data.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - response
     - ``sr_data_en``
     - ``sr_last``
     - ``sr_mask``
     - ``sr_data``
   * - without data (one beat)
     - 0
     - 1
     - 0
     - no meaning
   * - with data, beat 0
     - 1
     - 0
     - bytes held, bytes 0 to 31
     - bytes 0 to 31 of the line
   * - with data, beat 1
     - 1
     - 1
     - bytes held, bytes 32 to 63
     - bytes 32 to 63 of the line

Both beats of a response carry the snoop's ``sn_id`` in ``sr_id``. The two
beats of a response with data are consecutive transfers on ``sr_``, and no
other response comes between them. A response with data is sent even when no
byte is held.

The ``sr_mask`` of a response with data is the entry's mask row gated by the
bytes-held bit of each beat. A beat into which no store has merged has
``sr_mask`` = 0, whatever the mask macro holds, so a granted entry snooped
before its first merge answers with two beats and a zero mask.

Responses may leave in any order, and each is matched to its snoop by
``sr_id`` alone. The engine does not require the home to use distinct
``sn_id`` values. A response that waits for a writeback's last beat holds a
slot of its own, so snoops of other lines are accepted and answered past it.

Snoop timing
~~~~~~~~~~~~

The engine has 8 response slots, shared by responses of every kind: those
ready to leave, those that wait for a writeback, those with data and the one
in the ``sr_`` output stage. A snoop accepted in cycle n is matched in cycle
n + 1 and registered with its outcome in cycle n + 2.

``sn_ready`` comes from a flop. While responses carry no data and leave as
soon as they are offered, it stays high. It is high in the first cycle after
reset, and in any later cycle c it is high exactly when S + R + 1 is 8 or
less, where
S is the number of snoops accepted in cycle c - 2 or earlier whose response's
last beat was not accepted before cycle c, and R is 1 when ``sn_ready`` was
high in cycle c - 1.

A response without data that waits for nothing is offered (``sr_valid`` high)
in cycle n + 3 when, in cycle n + 2, the ``sr_`` stage is empty or its beat is
accepted, and no other response or second beat is waiting to leave. Otherwise
it waits in a slot and is offered from cycle n + 4 on. Responses that are ready
leave oldest first, by the order in which their snoops were accepted. A
response that waits for a writeback whose last beat is accepted in cycle t is
offered in cycle t + 2 at the earliest.

Responses with data are served one at a time. The line is read from its bank
once every merge issued before the match has been written, and its two beats
leave as consecutive transfers.

Response bound
~~~~~~~~~~~~~~

A response without data that does not wait for a writeback, to a snoop
accepted in cycle n, has ``sr_valid`` high in cycle n + 5 or earlier when all
of the following hold:

* ``sr_ready`` is high in every cycle from n until the response is offered.
* Every earlier response of the same kind that has not been offered by
  cycle n meets these conditions itself.
* No response with data to an earlier snoop is still to leave in cycle n.

The bound does not depend on ``wb_ready``, so it holds during a writeback
stall as well. A response that waits for a writeback leaves after the
writeback's last beat, and has no bound while ``wb_ready`` is low.

Registers
---------

The registers are in the ``clk`` domain, 32 bits wide at word addresses, and
are reached through the ``rg_`` port. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 20 56

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 0x52584502 in release 1.1, 0x52584501 in release 1.0
   * - 0x04
     - STATUS
     - RO
     - store lines queued in [6:0] (0 to 64), entries in use in [15:8] (0
       to 4 x ``POT_ENTRIES``), request backlog not empty in [16]
   * - 0x08
     - ERROR
     - RW1C
     - sticky errors, see below
   * - 0x0C
     - STORE_LINES
     - RO, write clears
     - store lines accepted (pairs closed on ``st_``)
   * - 0x10
     - SNOOPS
     - RO, write clears
     - snoops accepted on ``sn_``
   * - 0x14
     - REQUESTS
     - RO, write clears
     - requests accepted on ``rq_``, live and dropped alike
   * - 0x18
     - GRANTS
     - RO, write clears
     - grants accepted on ``gt_``, including those that set an error
   * - 0x1C
     - WRITEBACKS
     - RO, write clears
     - lines whose last ``wb_`` beat was accepted, pinned and granted alike
   * - 0x20
     - SNOOP_DATA
     - RO, write clears
     - snoop responses with data whose last beat was accepted on ``sr_``
       (``sr_valid``, ``sr_ready``, ``sr_last`` and ``sr_data_en`` high in
       one cycle). Release 1.1 only; in release 1.0 the address reads 0.
   * - 0x24 to 0xFC
     - (none)
     - RO
     - reads 0, writes ignored

The register is chosen by ``rg_addr[7:2]``. All registers except ID read 0
after reset. Counters wrap at 2\ :sup:`32`. A write of any value to a counter
clears it, and writes to ID and STATUS are ignored.

Each counter and error bit takes its event in the cycle after the transfer
that causes it, so a read sees the event from the second cycle after that
transfer. ERROR[1] takes its event one cycle later, so a read sees it from
the third cycle. An event that reaches a counter in the cycle of its clearing
write is counted, and the counter then reads 1.

STATUS[6:0] counts a store line from the second cycle after its second beat
is accepted until the head has read the line out of the queue. STATUS[15:8]
counts the entries that are not free, and follows each allocation and each
freeing one or two cycles late. STATUS[16] is set, one cycle late, while an
entry has request-needed set and no snoop hold, or a request is offered on
``rq_``.

Errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - bit
     - set by
   * - 0
     - a grant whose ``gt_id`` index is ``POT_ENTRIES`` or above
   * - 1
     - a grant to an entry that is not pending
   * - 2
     - a store transfer whose ``st_addr[5]`` does not match its place in the
       pair

Each bit stays set until a write with a 1 in that bit, or a reset, clears
it. A write of 0 leaves a bit as it is. An error in the cycle of a clearing
write leaves the bit set. A grant that sets bit 0 or bit 1 is dropped and
changes no entry. A grant whose index is out of range sets bit 0 only. With
``POT_ENTRIES`` = 32 bit 0 cannot be set.

Handshake
~~~~~~~~~

The register port uses a four-phase handshake in the ``reg_clk`` domain:

#. The master sets ``rg_we``, ``rg_addr`` and ``rg_wdata`` and raises
   ``rg_req``.
#. The engine performs the access in the ``clk`` domain and raises
   ``rg_ack``, with ``rg_rdata`` valid for a read (0 for a write).
#. The master lowers ``rg_req``.
#. The engine lowers ``rg_ack``.

The master must keep ``rg_we``, ``rg_addr`` and ``rg_wdata`` unchanged while
``rg_req`` or ``rg_ack`` is high, and may raise ``rg_req`` again once
``rg_ack`` is low. The engine keeps ``rg_ack`` high and ``rg_rdata``
unchanged until ``rg_req`` falls, however long that takes. Each rise of
``rg_req`` gives exactly one access.

The round trip is set by the crossing. With ``clk`` running at 850 MHz,
``rg_ack`` rises at the fifth rising edge of ``reg_clk``, counting as the
first the edge that samples ``rg_req`` high, and falls at the second edge,
counting as the first the edge that samples ``rg_req`` low. A transfer that
meets a main reset of minimum length is acknowledged by the seventh edge. A
synchronizer in silicon can take one edge more, so the master must wait for
``rg_ack`` and not count edges.

In the crossing, the ``reg_clk`` side registers ``rg_req`` and forwards a
request level through a two-flop synchronizer into ``clk``. The address, write
enable and write data stay in ``reg_clk`` flops and are read in ``clk`` only
while the synchronized request is high, which is safe because the master holds
them stable. The ``clk`` side performs the access once for each rise of the
request level, holds the read data in ``clk`` flops and raises an acknowledge
level, which crosses back through a two-flop synchronizer. The ``reg_clk`` side
captures the read data when the synchronized acknowledge is high and drives
``rg_ack`` from a flop. It starts a new transfer only when the synchronized
acknowledge is low.

Throughput
----------

The testbench measures the figures below, each counted in events per 1,000
cycles of ``clk``. Each holds over a window in which its input is offered at
full rate and the conditions listed are met.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - figure
     - rate
     - conditions
   * - ``store_lines_per_kcycle``
     - 500 (one line every two cycles)
     - Store lines are spread evenly over the four banks, or owned by the
       device cache. Grants come within 8 x ``POT_ENTRIES`` - 24 cycles of
       their requests (168 at the default size) and answers within 11
       cycles of their queries. ``rq_ready``, ``sr_ready``, ``oq_ready`` and
       ``wb_ready`` are high.
   * - ``snoops_per_kcycle``
     - 1,000 (one a cycle)
     - No response carries data, and ``sr_ready`` is high.
   * - ``requests_per_kcycle``
     - 1,000 (one a cycle)
     - Requests are queued (STATUS[16] set) throughout, and ``rq_ready`` is
       high.
   * - repeated stores to one line
     - 500 (one line every two cycles)
     - Consecutive store lines go to one line that the device cache does not
       own, and are coalesced at the head. ``wb_ready`` is high.

The store rate rests on the query slots, the entry count and the bank port.
A query holds one of the 8 slots from the lookup that queues it until its
answer has been acted on, about five cycles longer than the answer latency.
At one query every two cycles the 8 slots therefore cover answers of up to 11
cycles. At one line every two cycles, each to a new line, an entry is
allocated every two cycles, when its not-owned answer is acted on, and is held
until its writeback ends. That is about 7 cycles from the answer to the
request's acceptance, the grant latency and about 11 cycles from the grant to
the last ``wb_`` beat. The 96 entries of the default size hold 192 cycles of
that, so they cover a grant latency of about 8 x ``POT_ENTRIES`` - 18 cycles.
The testbench measures 500 with answers at 11 cycles and grants at up to 177
cycles at the default size, and up to 242 at ``POT_ENTRIES`` = 32, so the
stated bound keeps 9 to 10 cycles in reserve. Each bank has a single-port data
macro, one
access a cycle. Spread over four banks, a bank sees one line every eight
cycles. Two writes for the line, two reads for a merge into bytes already
held, two for its writeback and two for a snoop's data fill those eight
cycles at most. A line that the device cache owns goes to the pinned buffer
instead, which takes a line in the cycle that the ``wb_`` stage takes the one
before, so owned lines also run at one every two cycles.

The lookahead acts on one line every two cycles, which is also the full store
rate. A line that waits there, for the answer to a query for its line or for
the writeback of its entry, therefore delays the lines behind it, and the
delay is not made up while stores keep arriving at the full rate. The store
queue of 64 lines absorbs up to about 120 cycles of such waits in all before
``st_ready`` falls.

Stores that keep returning to lines of one bank run at that bank's rate. A
beat that merges into bytes already held needs a read before its write, so
such a line costs the bank four port cycles, and a stream in which every line
does so is accepted at one line every four cycles (250 lines per 1,000
cycles), less whatever writebacks and snoop data take from that bank.

The head's line register merges consecutive store lines of one entry into a
single bank write. A run of consecutive lines to one line therefore costs four
port cycles in all, and is accepted at the full rate of one line every two
cycles. Byte masks are set by masked writes into a two-port macro, and need
no read. Repeated stores to a line that the device cache owns are not
coalesced, because each needs its own query and pin, and run at one line for
each answer latency.

Requests are picked round robin from the entries with request-needed set,
one a cycle. A pick is held for one cycle before it loads the ``rq_`` stage,
which adds a cycle of latency but does not lower the rate. Snoops whose
responses carry data take two beats of ``sr_`` each, so they are accepted at
one every two cycles at most.

Meeting cases
-------------

The table gives the outcome wherever two events can meet on one line, entry
or channel.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - stores to one line
     - Merged in the order accepted, so a later enabled byte replaces an
       earlier one.
   * - store and snoop on one line
     - Merges issued to the bank before the snoop's match are in its data.
       Later ones go to the re-requested entry and are written back after its
       next grant.
   * - grant and snoop to one entry in one cycle
     - The grant takes effect first, and the snoop finds the entry granted and
       answers with data.
   * - snoop and writeback commit in one cycle
     - The commit is refused. The line leaves on ``sr_`` and is not written on
       ``wb_`` unless the entry is granted again.
   * - lookahead link and snoop in one cycle
     - The link takes effect first, so the snoop sees the raised count. A
       granted entry becomes pending with request-needed set, and the linked
       store goes to it.
   * - link or merge after the writeback read has begun
     - The staged copy is invalid, its commit is refused, and the entry is
       read again once its count is zero.
   * - request accepted on ``rq_`` in the cycle in which a snoop response's
       last beat for that line is accepted
     - The home drops the request, and the engine sends it again.
   * - request for a line accepted on ``rq_`` in the cycle in which a snoop
       of that line is accepted on ``sn_``
     - The snoop is outstanding in that cycle, so the home drops the request,
       and the engine sends it again after the response's last beat is
       accepted.
   * - request for a line accepted on ``rq_`` while a snoop of that line is
       outstanding
     - The home drops the request, and the engine sends it again after the
       response's last beat is accepted.
   * - request that reaches the home while a snoop of its line is offered on
       ``sn_`` and not yet accepted
     - The request is live until the snoop is accepted. The home then drops
       it, the snoop finds the entry pending, and the engine sends the request
       again after the response's last beat is accepted.
   * - entry allocated for a line while a snoop of that line is outstanding,
       including the cycles in which the snoop is accepted and matched
     - The entry's request waits until the response's last beat is
       accepted, as if the snoop had found it pending. The allocation is
       compared with the snoop being matched as well as with every response
       still outstanding.
   * - two store lines to a line that the device cache owns
     - Each gets its own query, answer, pin and pinned write. The second
       query leaves only after the first answer.
   * - store to a line whose entry is writing back
     - The store waits until the last beat is accepted, then sends a
       query.
   * - snoop of a line that is writing back
     - The response, without data, leaves after the writeback's last beat,
       and other snoops pass it.
   * - two snoops of one line outstanding
     - The home never presents a second snoop of a line before the first
       one's response is complete (home rule 3).
   * - snoop of a line that has only pinned stores queued
     - No entry matches, so the response is one beat without data. The
       pinned writes are not affected.
   * - reuse of an entry id
     - An id is reused only after its entry has freed, which needs no live
       request. At most one live request names an id at any time, and a
       grant always finds its entry pending on the line it granted.
   * - grant to an entry that is not pending, or with an index out of
       range
     - The grant is dropped and sets ERROR[1] or ERROR[0].
   * - pinned and granted writes of different lines
     - The order on ``wb_`` is free.
   * - responses of different snoops
     - The order on ``sr_`` is free, and ``sr_id`` matches each response to
       its snoop.
   * - register access and an event on the same counter or error bit
     - An error bit stays set. An event that reaches a counter in the cycle
       of its clearing write is counted, and the counter reads 1.

Order
~~~~~

The following are kept in order:

* the two beats of a store line, of a writeback and of a response with data
* merges of stores to one line, in arrival order
* writes of one line on ``wb_``, in the order of the stores they carry
* queries on ``oq_``, in the order of the store lines that need them, and
  answers on ``oa_``, in query order (a duty of the device cache).

The following are free:

* the order in which different lines are written on ``wb_``
* the order of requests on ``rq_``, which is round robin over entries and not
  allocation order
* the order of grants on ``gt_`` (each names its entry)
* the order of responses on ``sr_`` against one another and against the
  snoops.

Obligations of the neighbours
-----------------------------

The engine is correct only if the home and the device cache keep the rules
below. The message model checks them together with the engine.

A snoop is outstanding from the cycle in which it is accepted on ``sn_``
until the cycle in which its response's last beat is accepted on ``sr_``, both
cycles included. A request is live from its acceptance on ``rq_`` until its
grant is accepted on ``gt_``, unless the home drops it.

Home
~~~~

#. While a snoop of this port for a line is outstanding, the home holds no
   request from this port for that line. When the snoop is accepted on
   ``sn_``, the home drops every request for the line that it has not
   granted, including one that it received while the snoop was offered and
   not yet accepted. It also drops every one that it receives while the snoop
   is outstanding, including one accepted on ``rq_`` in the cycle in which the
   snoop is accepted and one accepted in the cycle of the response's last
   beat. It sends no grant for a dropped request.
#. The home receives this port's requests and snoop responses in the order
   in which they leave. Within one cycle, rule 1 decides.
#. The home may snoop this port for any line at any time, including a line
   that it has not granted to this port. It never has two snoops of one line
   outstanding, and presents no grant for a line while its snoop of that line
   is outstanding. It presents a snoop for a line on ``sn_`` no earlier than
   the cycle in which every earlier grant of that line to this port is
   accepted on ``gt_``. A grant and a snoop accepted in one cycle take effect
   in one update cycle, grant first.
#. The home sends exactly one grant for every live request that it does not
   drop, after any latency. A latency of up to 8 x ``POT_ENTRIES`` - 24
   cycles (168 at the default size) does not slow stores at the full rate.

Device cache
~~~~~~~~~~~~

5. The device cache answers queries in order. It answers only queries that
   it has accepted. An owned answer takes one pin on the line. It counts
   pins per line and never gives up a line while a
   pin is held. A write with ``wb_pinned`` = 1 releases exactly one pin. It
   gains a line only through a write with ``wb_pinned`` = 0 from this engine,
   unless it already owns the line, and gives a line up only when the home
   recalls it and no pin is held.
6. The device cache takes a write with ``wb_pinned`` = 0 without waiting for
   a pin to be released. To do so it keeps one unpinned way free in each
   set, and delays an owned answer that would pin the last one until a pin is
   released.

Both neighbours
~~~~~~~~~~~~~~~

7. ``rst_n`` stays asserted, beyond its minimum length, until the home has
   discarded this port's requests, grants and snoops in flight, and the
   device cache has discarded its answers not yet accepted and released every
   pin that this port held. Each also discards a writeback or response of
   which only the first beat was accepted. The neighbours keep running
   meanwhile. A snoop that was outstanding at the reset gets no response, and
   the home must treat this port as holding nothing for it.

Engine rules
------------

The engine keeps the following rules, which the testbench checks at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - rule
     - what you see
   * - A
     - From the acceptance of a snoop of a line until its response's last
       beat is accepted, no live request for that line leaves on ``rq_``,
       whatever the entry's state was at the snoop, and including an entry
       allocated for the line in that time.
   * - B
     - A request already offered on ``rq_`` when a snoop of its line is
       accepted stays offered. If it is accepted while the snoop is
       outstanding, from the cycle of the snoop's acceptance to the cycle of
       the response's last beat, it counts as dropped, and the same entry
       sends its request again after the hold ends. Only a request accepted
       outside that window is live.
   * - C
     - A granted line is written on ``wb_`` with every store linked to its
       entry before its commit. A line that left on ``sr_`` is not written on
       ``wb_`` until the entry has been granted again.
   * - D
     - Events on one entry in one cycle take effect in the order grant,
       link, snoop, commit.
   * - E
     - A grant to an entry that is not pending, or whose index is
       ``POT_ENTRIES`` or above, sets ERROR[1] or ERROR[0] and is dropped.
       ``gt_ready`` is high outside reset.
   * - F
     - One snoop is accepted a cycle while responses carry no data and
       ``sr_ready`` is high. A response without data meets the 5-cycle bound
       above. A response that waits for a writeback holds a slot of its own.
       Responses may leave out of order, each with its ``sn_id``.
   * - G
     - ``oa_ready`` is high outside reset. Up to 8 queries can be without an
       answer.

Resets
------

Each reset pin is synchronized into its domain by two plain flops, which
drive synchronous resets throughout the domain. There is no asynchronous
reset inside the block. Every clock gate is open while its domain is in
reset, so gated flops are reset too. With ``test_mode`` = 1 the synchronizer
is bypassed and the domain's reset follows its pin directly.

For ``rst_n``, let F be the first rising edge of ``clk`` that samples
``rst_n`` low and R the first one that samples it high again, and let cycle
F + k be the cycle that begins at the k-th edge after F. The domain is in
reset in cycles F + 1 to R, and leaves it at edge R + 1. In silicon either
end can come one cycle later when the first flop resolves late. The
``reg_clk`` domain is alike, counted in ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 8 cycles of ``clk``
     - two cycles in the synchronizer, one to open the clock gates and one to
       load the reset state, with margin for a late first flop (rule 7 may
       ask for longer)
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - two cycles in the synchronizer and one to load the reset state, with
       one to spare

A minimum length counts the rising edges that sample the pin low. At power-up
both resets must be applied, each for at least its minimum length, because
each domain's logic and its half of the register handshake start unknown.

Main reset alone
~~~~~~~~~~~~~~~~

Everything in the ``clk`` domain returns to its reset state. Queued stores,
entries, pins, requests, queries, responses and writebacks in flight and the
register contents are discarded, including transfers accepted before the reset
took effect. The memories keep stale contents, but all bytes-held bits are
cleared, so no stale byte is ever sent.

All readys of the west and east channels are low in cycles F + 1 to R, so no
input is accepted while the domain is in reset. The valids come from flops
and are low in cycles F + 2 to R + 1. An output transfer in cycle F + 1 can
still take place, and is discarded with the rest (rule 7 covers it).

Cycle R + 1 is the first cycle after the reset and a normal one. A transfer is
accepted in it on every channel whose ready is high, and ``st_ready``,
``gt_ready``, ``sn_ready`` and ``oa_ready`` are all high in it.

A register transfer in flight during a main reset completes, and its access
is performed once. The ``clk`` side of the handshake is reset by ``reg_rst_n``
alone, and performs no access in cycles F + 1 to R. If it had not performed
the access when the reset took effect, it performs it after the reset, on the
reset registers, and acknowledges. If it had, its acknowledge stays high
through the reset, and the transfer returns the read data of that access.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side returns to idle, with ``rg_ack`` and its request level
low. The ``clk`` domain keeps running, with its registers unchanged. It ignores
the request level in cycles F + 1 to R of ``reg_rst_n``, counted on ``clk``
edges as for ``rst_n``, because the ``reg_clk`` side takes two of its own
edges to reset, and its acknowledge level falls once it sees the reset or the
request level low. A transfer in flight is abandoned. Its access has been
performed once or not at all, and the master must start the transfer again
after the reset. ``clk`` must run during a register-port reset, because its
minimum length counts on the ``clk`` side lowering its acknowledge level, which
takes about three cycles of ``clk``. ``reg_clk`` may be stopped while
``reg_rst_n`` is low. The reset's minimum length counts ``reg_clk`` edges once
it runs. If ``rg_req`` is high in the
first ``reg_clk`` cycle after the reset ends, it is taken as a new request. The
``reg_clk`` side forwards it once the acknowledge level of any abandoned
transfer has fallen.

Both resets
~~~~~~~~~~~

The two resets may overlap in any way. Each domain then behaves as it does
under its reset alone, and once both have ended the block is in its reset
state, with no register transfer in flight. Each reset keeps its minimum
length.
