place-7: port buffers beside their pins
=======================================

The views check on a tree-stage trial of run ``route-4`` found the block's Liberty model 6.5 to 11.3 ps
optimistic on the outputs ``sr_valid`` and ``wb_valid``. Their output buffers stood about 120 and 136 um from their
pins, so the wire from buffer to pin lay behind the buffer, where the model's arc does not see the load that the
top adds. The cause is general. ``buffer_ports`` inserts the buffers before global placement, and the placer pulls
each one to the logic that it serves, since a pin is only one of its net's two ends.

On the global placement of run ``route-4`` (``3_3_scan_stitch.odb``, 2 threads, scratch folder), 384 of the 1,162
port buffers stood more than 20 um from their pins. The timing repair stage (``flow/3_4_place_resized.tcl``) now
moves every buffer that ``buffer_ports`` made to the core edge beside its pin, ahead of repair, and detailed
placement gives it a free site there. The wire between the logic and the buffer is then inside the block, where
repair buffers it as needed.

.. list-table:: same placement, repair and detailed placement at SS on placement parasitics
   :header-rows: 1

   * - figure
     - ``route-4``
     - buffers moved
   * - port buffers more than 20 um from their pins
     - 384
     - 0 (farthest 3.4 um, ``rg_rdata[30]``)
   * - ``sr_valid``, ``wb_valid`` buffer to pin (um)
     - about 120, 136 (on the tree-stage trial)
     - 2.0, 2.0
   * - setup WNS after repair (ps)
     - +65.6
     - +65.6
   * - setup WNS after detailed placement (ps)
     - +57.3
     - +56.5

The trial stopped at detailed placement. The views check on a routed layout with the moved buffers, and the
effect on port budgets after the tree, wait for the next full run.
