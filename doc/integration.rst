Integration
===========

The ``rxe`` block is delivered as a hard macro. It is one flat level with 14
SRAM macros, built on ASAP7 with the metal stack cut at M7 and closed at
850 MHz (1,176 ps) at the slow corner. You place one block for each coherent
link port, with its link channels facing the link layer on the west and its
device-cache channels facing the device cache on the east neighbour. This
document gives what you need to place, connect, power and time it. What the
block does at its ports is specified in the interface document.

Outline and pins
----------------

The die is 237.06 x 192.24 um with its origin at the southwest corner. You
place it in R0, so that each channel faces its neighbour. Every signal pin sits
on the die edge. Pins on the west and east edges are on M4, and pins on the
south edge are on M5. The north edge has no pin. The pins of each group are
spread within the span below, in the order given, and the abstract holds their
exact positions.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 16 40

   * - ports
     - edge
     - layer
     - bits
     - span along the edge (um)
   * - ``clk``
     - south
     - M5
     - 1
     - at x = 1.5
   * - ``st_`` (store)
     - west
     - M4
     - 336
     - y = 190.2 to 105.2, northmost
   * - ``sn_`` (snoop)
     - west
     - M4
     - 50
     - y = 105.2 to 92.6
   * - ``gt_`` (grant)
     - west
     - M4
     - 9
     - y = 92.6 to 90.3
   * - ``rq_`` (request)
     - west
     - M4
     - 49
     - y = 90.3 to 77.9
   * - ``sr_`` (snoop response)
     - west
     - M4
     - 300
     - y = 77.9 to 2.0
   * - ``wb_`` (writeback)
     - east
     - M4
     - 332
     - y = 190.2 to 24.5, northmost
   * - ``oq_`` (ownership query)
     - east
     - M4
     - 42
     - y = 24.5 to 3.5
   * - ``oa_`` (ownership answer)
     - east
     - M4
     - 3
     - y = 3.5 to 2.0
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - M5
     - 3
     - x = 4.0 to 16.5
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 16
     - x = 16.5 to 83.0
   * - ``reg_clk``, ``reg_rst_n``
     - south
     - M5
     - 2
     - x = 130.4 to 133.1
   * - ``rg_`` (register port)
     - south
     - M5
     - 75
     - x = 133.1 to 233.1

The spans are set by ``flow/2_4_pins.tcl``, which gives each group a share of
its edge that follows its bit count, and the placer may cluster the pins
within it. Every layer from M1 to M7 is blocked over the extent of the
block's shapes, so you can route nothing across it and reach its pins only at
the edge.

Clocks
------

``clk`` (850 MHz) enters at the southwest corner, at the pin above, where the
accelerator's clock spine ends. ``reg_clk`` (100 MHz) enters on the south edge
and is asynchronous to ``clk``, so the two need no balancing.

The block's own tree carries ``clk`` from the pin to its registers and macros.
The table gives its insertion delay and skew, measured from the corner pin on
the routed layout of run ``route-9``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - corner
     - insertion (ps)
     - skew (ps)
     - limit
   * - SS
     - 341.7
     - 43.5
     - 350 ps insertion, 80 ps skew
   * - FF
     - 251.7
     - 40.5
     - 350 ps insertion, 80 ps skew

Both are within their limits. The insertion at SS is 8.3 ps under the limit,
so the spine has little room left on this side. The timing models carry the
tree as the clock pin's minimum and maximum clock-tree path, and every arc in
them already includes it.

Port budgets
------------

Each budget below counts from the mean clock arrival at the block's registers,
not from the clock pin, so the tree's insertion does not eat into it. The
block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on
every output, with 35 ps of setup and 8 ps of hold uncertainty, 5% of early and
late derate, and 10% on the SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - ports
     - clock
     - input delay
     - output delay
     - left inside the block
   * - link side (``st_``, ``rq_``, ``gt_``, ``sn_``, ``sr_``)
     - ``clk``
     - 530 ps
     - 470 ps
     - 611 ps for an input, 671 ps for an output
   * - device-cache side (``wb_``, ``oq_``, ``oa_``)
     - ``clk``
     - 410 ps
     - 410 ps
     - 731 ps either way
   * - register port (``rg_``)
     - ``reg_clk``
     - 5 ns
     - 5 ns
     - 4.965 ns either way
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in functional mode
     - ``clk``
     - 588 ps
     - 588 ps
     - 553 ps either way
   * - ``scan_in[7]``, ``scan_out[7]`` in functional mode
     - ``reg_clk``
     - 5 ns
     - 5 ns
     - 4.965 ns either way

The minimum delays are 0 on every port, so an input must stay stable until
the mean clock arrival, and an output keeps its value until at least that
arrival. ``rst_n`` and ``reg_rst_n`` are asynchronous at the pins, and their
wires are bounded to 1,176 ps with no hold relation. In the ``shift`` mode both
clocks run at 10 ns, ``scan_en``, ``test_mode`` and both resets are held at 1,
and every port has 5 ns each side.

Resets
------

Each reset pin is synchronized into its own domain, which it resets
synchronously. No port of a domain accepts a transfer while that domain is in
reset. The domain leaves reset at the edge after the first one that samples
its pin high (one edge later in silicon when the synchronizer's first flop
resolves late), and the main domain takes a transfer on every channel whose
ready is high in the cycle that this edge begins.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - what you must also keep
   * - ``rst_n``
     - 8 cycles of ``clk``
     - Keep it asserted until the home and the device cache have discarded
       this port's traffic (rule 7 below), which may be longer.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - Keep ``clk`` running through it, because the ``clk`` side must lower its
       acknowledge level for it to end cleanly. ``reg_clk`` may be stopped
       while it is asserted.

A minimum length counts the rising edges that sample the pin low. Apply both
resets at power-up, each for at least its minimum length. In functional
operation ``scan_en`` and ``test_mode`` must be 0, since
``test_mode`` at 1 passes each reset pin straight to its domain.

Rules for the neighbours
------------------------

The block is correct only if the home on the link side and the device cache
on the east neighbour keep the rules below. They are stated in full, with the
cycles at which a snoop is outstanding and a request is live, in the interface
document (Obligations of the neighbours). The message model checks them
together with the engine.

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - rule
     - kept by
     - rule
   * - 1
     - home
     - While a snoop of this port for a line is outstanding, hold no request
       from this port for that line. Drop every request for it that is not
       yet granted, and every one received until the response's last beat is
       accepted, and send no grant for a dropped request.
   * - 2
     - home
     - Receive this port's requests and snoop responses in the order in
       which they leave.
   * - 3
     - home
     - Present a snoop for a line no earlier than the cycle in which every
       earlier grant of that line to this port is accepted, never have two
       snoops of one line outstanding, and present no grant for a line while
       its snoop is outstanding. A grant and a snoop accepted in the same
       cycle take effect grant first.
   * - 4
     - home
     - Send exactly one grant for every live request that is not dropped.
       A latency of up to 8 x ``POT_ENTRIES`` - 24 cycles (168 at the
       delivered size of 24 entries a bank) does not slow stores at the full
       rate.
   * - 5
     - device cache
     - Answer queries in order, and only queries that have been accepted.
       An owned answer takes one pin on the line,
       pins are counted per line, and a line is never given up while a pin is
       held. A write with ``wb_pinned`` = 1 releases exactly one pin.
   * - 6
     - device cache
     - Take a write with ``wb_pinned`` = 0 without waiting for a pin to be
       released. To do so, keep one unpinned way free in each set, and delay
       an owned answer that would pin the last one until a pin is released.
   * - 7
     - both
     - Keep ``rst_n`` asserted, beyond its minimum length, until the home has
       discarded this port's requests, grants and snoops in flight and the
       device cache has discarded its unaccepted answers and released every
       pin that this port held. Each also discards a writeback or response
       of which only the first beat was accepted, and keeps running
       meanwhile.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, which run north
to south at an 8 um pitch, with added straps over the store-queue band and the
bank mask macros. The block was analysed with each rail fed at one point in
every 40 x 40 um cell of a regular array, on the M7 strap nearest the cell's
centre, which gives 30 points a rail. ``VDD`` is fed at x = 20, 60, 100, 140,
180 and 218 um, and ``VSS`` at x = 19.328, 59.328, 99.328, 139.328, 179.328
and 219.328 um, both at y = 20, 60, 100, 140 and 176.12 um. The list is kept
in ``signoff/rxe.power.toml``, which ``scripts/power_sources.py`` writes from
the final layout. Your bumps or straps above the block must feed at least
these points.

Sign-off measured the static drop of run ``route-9`` (its final layout) at
116.8 mW, which is the power of the testbench's workload at the typical corner
with extracted parasitics. Runs ``route-4`` and ``route-8`` gave the same
drops at 117 mW and 116.9 mW. Sign-off adds the requirements' estimates of 3 mW for each
64x256 macro and 2 mW for each two-port macro (32 mW in all) to each macro's
own Liberty power.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - rail
     - drop
     - limit and worst place
   * - ``VDD``
     - 2.41%
     - 3%, met, worst 16.9 mV beside the store queue's copy macro
       ``u_store_in.u_copy.u_macro`` (45.6, 108.8)
   * - ``VSS``
     - 2.45%
     - 3%, met, worst 17.2 mV at the same place

The block's drop adds to that of your grid above the feed points, so the two
levels must share the chip's budget between them.

Metal stack
-----------

The block uses M1 to M7 only. The technology is built at the start of every
flow run by ``scripts/make_tech7.py``, which writes a copy of the ASAP7
platform into the build folder. It removes the layers V7, M8, V8, M9, V9 and
Pad, the vias VIA78, VIA89 and VIA9Pad and the via rules M8_M7, M9_M8 and
Pad_M9 from the technology LEF. It gives V1 a spacing table for the router,
with 0.023 um between cuts whose projections neither overlap nor touch and
0.018 um otherwise. The table carries the corner spacing of the kit's rule
V1.S.2, which the LEF's single V1 spacing leaves out. It also removes the lines
for those layers from the RC settings (``setRC.tcl``), the routing tracks and
the KLayout layer map and layer properties. Every other file of the kit, such
as the cell LEF, Liberty, GDS and the extraction rules, is linked unchanged.
The script stops if the technology LEF, the RC settings or the layer map still
name a removed layer, if it removes another number of lines or entries than it
expects, or if the routing layers are not exactly M1 to M7.

Every flow stage and view uses this copy. ``flow/config.mk`` sets the
platform folder to it, so synthesis and the flow's settings (technology LEF,
cell LEF, Liberty, RC and track settings) are read from it, and make builds it
before synthesis and before the settings. The first openroad stage reads its
technology LEF, so every database after it holds seven routing layers and no
via above VIA67, and each later stage and the view sessions read a database.
The final stage extracts with the copy's link to the kit's extraction rules,
which cover ten layers, of which the database holds only the seven. The GDS
merge takes its layer map from the copy. You can confirm it on the
final database, whose technology has seven routing layers, and on the
abstract, whose obstructions and pins name no layer above M7. The project's
own check of the GDS, ``tests/gds/no_upper_metal.py``, reads the kit's full
layer map instead, so that it can see a shape on M8 or M9, and found none on
run ``route-3``.

Views
-----

The flow writes the views below into ``build/flow/views/``, from the final
database and the SPEF that the final stage extracts.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``rxe.gds``
     - the routed layout as streamed, with shapes on M1 to M7 only
   * - ``rxe.lef``
     - the abstract, with the outline, the signal pins and their layers,
       ``VDD`` and ``VSS`` on their M7 straps, and obstructions on M1 to M7
       (and on the threshold implant layers) over the block
   * - ``rxe_SS.lib``, ``rxe_TT.lib``, ``rxe_FF.lib``
     - the late timing model of the functional mode at each corner, for setup
   * - ``rxe_SS_early.lib``, ``rxe_TT_early.lib``, ``rxe_FF_early.lib``
     - the early timing model of the functional mode at each corner, for hold
   * - ``rxe.v``
     - the netlist without supply pins, and without fill, decap and tap cells
   * - ``rxe_pg.v``
     - the netlist with ``VDD`` and ``VSS`` and every cell, for LVS
   * - ``rxe_SS.spef``, ``rxe_TT.spef``, ``rxe_FF.spef``
     - the parasitics of the routed block
   * - ``rxe_func.sdc``, ``rxe_shift.sdc``
     - the constraints of each mode as the flow ends, with propagated clocks

You rebuild them with ``make views`` once the flow has reached the GDS (``make
gds``). Each view set runs in its own openroad session, and a view is written
again only when the final database, the flow's settings, ``flow/7_views.tcl``,
``flow/common.tcl`` or the two SDC files change. ``make views-check`` reads the
abstract, the models and the netlists back, compares their pins with the ports
of the RTL's top module and each pin with its edge, and looks for shapes above
M7 in the GDS. It also times port paths at SS and FF with the late and early
models and with the routed block itself, and fails where a model's slack is
more than 3 ps from that of the block, the late model on late paths and the
early model on early ones.

Each model is written in a session that loads only its own corner, since a
model written with several corners loaded can take the slow corner's
clock-to-output at the fast corner. The models are written from the functional
constraints without the input driver and the output load, because
``write_timing_model`` counts a driving cell on the clock port into every arc
and builds its output tables on top of the SDC's load. Your own drivers and
wires on the inputs therefore come on top of the models' setup and hold
values, which do not vary with the input slew. The models hold no derate, so
you add your own OCV. The supply pins are ``pg_pin`` groups on the corner's
supply voltage.

``write_timing_model`` gives each output one clock-to-output arc, built from
the latest arrival at the output, so a hold check at the top that used the
late model alone would see the late clock-to-output. Each corner therefore
has an early model as well. It is the late model with every clock-to-output
delay table moved by the early minus the late arrival of its output, clock
edge and transition. Its setup, hold and clock-tree arcs are those of the late
model, whose hold values already come from the early paths. The early
libraries are named ``rxe_SS_early``, ``rxe_TT_early`` and ``rxe_FF_early``,
and the cell is ``rxe`` in both models, so that both bind to the one instance
in your netlist. On the repaired clock-tree database (``4_2_repair``), with
parasitics estimated from placement, the early clock-to-output was 6.8 to
140.8 ps ahead of the late one at SS and 3.4 to 102.9 ps at FF, the most at
``sn_ready`` and ``st_ready``.

You read the late model as the corner's late (maximum) library and the early
model as its early (minimum) library, for example at the slow corner in
OpenSTA::

   read_liberty -corner SS -max rxe_SS.lib
   read_liberty -corner SS -min rxe_SS_early.lib

Setup checks then take the late clock-to-output and hold checks the early
one, and you need no hold margin of your own for the spread between them. In a
tool with library sets, the early model goes into the early set of the delay
corner. Do not read the early model as the only library of a corner, because
the setup checks at the block's outputs would then take the early arrivals.
Note that OpenSTA pairs the two models by cell name, and where it finds no
cell of the same name it times the early paths with the late model without a
warning.

Note the following limits of the models when you time the top with them:

* An output arc takes the wire between the port's buffer and its pin from the
  block's own parasitics at no external load. Where that wire is long, the
  delay that your load adds across it is missed. On the routed layout of run
  ``route-4`` the buffers of ``sr_valid`` and ``wb_valid`` stood about 120
  and 136 um from their pins, and for them the late model was 4.3 to 6.7 ps
  optimistic and the early model 4.4 to 7.2 ps pessimistic at SS and FF. The
  flow now places every port buffer beside its pin (within 3.4 um at detailed
  placement in run ``place-7``), and the models of a routed layout built that
  way have not yet been checked.
* The early model's output slews are those of the late paths, so the gates
  that you connect to an output see the late slew in a hold check.
* Setup and hold of inputs, and the late and early clock-to-output of outputs
  whose buffer sits at the pin, agreed with flat timing within 0.75 ps there.

The kit has one set of extraction rules, so the three SPEF files are the same
extraction, named for the corner at which you read them. The constraint files
are the project's SDC as read on the final layout. Each port budget in them
refers to a register's clock pin (``-reference_pin``), the one that the SDC
found nearest the mean arrival, so they serve timing of the block alone and
not of the top.

Estimates
---------

The following figures rest on estimates and will move when real data replace
them:

* Timing through the SRAM macros, whose Liberty views are the kit's abstract
  models at the typical corner only, derated by 10% at SS and FF. Every port
  of the block is registered, so no arc of the timing models passes through a
  macro, but the block's internal slack does.
* The macro sizes and every area taken from them.
* The power, which adds the requirements' estimates of the macro power, and
  the static IR drop, which rests on that power and on the feed points above
  in place of your bump map.

Release 1.1
-----------

Release 1.1 adds the SNOOP_DATA counter at 0x20 and reads 0x52584502 at ID
(Interface, Registers). It also takes its next line into a bank, and into the
pinned buffer, a cycle earlier, and completes a register transfer in flight
across a main reset without repeating it (Interface, Throughput and Resets).
It is laid out by a new run of release 1.0's flow, so the outline and every
pin shape are release 1.0's, which ``make pins-check`` holds it to, while the
cells and their places are its own. The abstract and the pins above serve
both releases, but the timing views, the clock arrivals and the power are
release 1.1's own. Its final layout is in ``build/release/close``, and ``make
release-views`` writes its views into ``build/release/close/views/`` as ``make
views`` does for release 1.0. On run ``route-13``'s final layout ``make
signoff`` wrote all 15 views and checked them: 44 port paths on the Liberty
views lie within 0.51 ps of flat timing at SS and FF. Release 1.1's clock
insertion there is 338.6 ps at SS and 244.1 ps at FF from the ``clk`` pin.
Hold inside the block is met by only 2.5 ps at FF, at a store-queue macro's
write-data input, so leave no part of the block's hold to the chip's margin.

Open items
----------

Runs ``route-9`` (release 1.0) and ``route-13`` (release 1.1), each one ``make signoff`` from a clean checkout, give
SIGNOFF PASS with every one of the project's own checks passing, and ``signoff/pending`` is empty. The release
notes (``doc/release.rst``) list what was not run.

The following checks pass on ``route-9``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result on ``route-9``
   * - setup and hold
     - met at every corner, with setup slack +15.2 ps at SS and hold slack
       +5.0 ps at FF
   * - electrical, drc, clock checks, routing, clock insertion
     - pass
   * - views
     - pass, with the pins in agreement and 44 port paths of the models
       within 0.38 ps of flat timing at SS and FF
   * - static IR drop (sign-off)
     - pass on the routed layout, with the drops and power given under Power
   * - project's own clock-slew check
     - pass
