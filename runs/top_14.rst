Top run 14: port buffers after timing-driven placement (not kept)
=================================================================

The sign-off of top_13 failed ``port_buffers``: 55 inputs of the top, ``est_ready`` and the AHB-Lite inputs among them, meet logic with no buffer between, since the top's placement never buffered its ports (the tile's does, after its timing-driven placement). This run added ``buffer_ports -inputs`` to the top's placement script at the same point as in the tile's, right after the timing-driven global placement, and took the top from placement to the final stage (``make final-top``, eight threads, 14:56 to 15:45 on 2026-12-23) in a work tree at commit d5c9edc with that change only; the floorplan and power grid stages are top_13's. The final stage first stopped on a full disk and was run again. Figures are the flow's own, with the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Other
   * - placement
     - -103.8
     - -0.1
     - 71 input buffers (BUFx3); ``u_reader.data_half`` to ``beat_data[147]`` (top_13: -63.4)
   * - clock tree
     - -4.0
     - -51.6
     - ``slope_valid`` into the ingress buffer
   * - global route, after repair
     - -14.8
     - +8.6
     - no overflow; ``u_sequencer.stall`` to ``u_step.u_reduce.input_sum[992]``
   * - detailed route
     - -21.1
     - +0.7
     - 2 router violations; ``slope_data[6]`` into the ingress buffer
   * - routed ECO
     - -1.8
     - +10.0
     - 12 limit drivers grown, 3 far loads buffered, no limit miss left, 3 router violations after one clean-up round; ``est_ready`` into ``u_estimate.est_data[9]``

The ports got their buffers, but the layout came out worse than top_13 at every stage after placement, and the ECO ended 1.8 ps short with 3 router violations, against +16.4 ps and none. The change was not committed, so the flow stays that of top_13, and the ``port_buffers`` item stays open. A next try should put the port buffers in before the timing-driven placement, so that the placer sees them, rather than after it. No sign-off ran on this layout.
