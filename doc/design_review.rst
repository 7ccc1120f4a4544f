.. ============================================================================
.. design_review.rst : plan review findings and their cover
.. ============================================================================

============================
Murrelet-HMU Design Review
============================

1 Scope
=======

The plan of Murrelet-HMU was reviewed against its requirements before any
design work, by readers who had no part in it. Each reader worked concrete
cases through the plan and kept only faults that a failing case shows. A
second reading of the plan added four cases (rows 19 to 22). The plan was
fixed for every row, and the fix stands in the specification (the
Murrelet-HMU Interface and the Murrelet-HMU Plan).

A row is open until the bench run or flow run that covers it exists and
passes. Bench runs are named by their plusargs (``test=...``). Flow runs are
listed in ``runs/``.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An update reads its set and writes it four edges later, so a later
       update of the same set two to four updates behind reads stale data.
       Two hosts touching one page two cycles apart both allocate way 0.
     - high
     - Forwarding from the update ahead and the results retired before it,
       sweep writes included, by full set index (Interface, section 4.3).
     - ``test=backtoback``
   * - 2
     - The filter compare runs a stage ahead of its update, so a record
       hitting the slot being replaced lands on the new page, two records of
       a new page allocate twice, and a miss that evicts a folded entry needs
       two updates in one cycle.
     - high
     - Compare against the update stage too, treat a hit on the replaced
       slot as a miss, hold the victim's +n in a one-entry register.
     - ``test=filter``
   * - 3
     - Updates resumed only after the list was streamed and merged, giving
       about 95% of the ideal throughput.
     - high
     - Updates resume after the sweep, the list streams from its own
       registers in parallel, quotas apply on arrival.
     - ``test=workload``, goal ``bench_records_per_kcycle`` of 3675 or more
   * - 4
     - The report's per-host and global lists are drawn from eight entries
       per host per slice, so they are not the true top lists.
     - medium
     - The specification and model define both lists as drawn from the
       slice lists (Interface, section 6.1).
     - ``test=report``
   * - 5
     - Slots that the merge does not fill keep a report from two epochs
       earlier.
     - low
     - Unfilled slots are written zero, and the header gives each region's
       entry count.
     - ``test=report``
   * - 6
     - A host at quota holding a hot entry loses it to one access to a new
       page, so cold scans flush hot entries.
     - high
     - Replace only when the candidate's count is at most n, otherwise
       subtract n and drop, counted.
     - ``test=quota``
   * - 7
     - A registered valid/ready list interface returns ready two cycles late
       and overruns the receiver.
     - medium
     - The list stream uses credits, like every interface between
       partitions.
     - ``test=report``
   * - 8
     - With random slice spreading each slice runs at full load, and 98%
       throughput would need deep queues.
     - medium
     - The workload spreads pages evenly over the slices. A random-page run
       reports its figure without a goal.
     - ``test=workload``, ``test=random``
   * - 9
     - With a set index taken from the low page bits, a 16 KiB stride sends
       256 records in a row to one slice.
     - low
     - The slice is the XOR of all fifteen 2-bit groups of the page.
     - ``test=random``
   * - 10
     - After ``rst_n`` alone the CXL controller keeps its credits and sends
       into a port in reset. ``ring_rst_n`` in mid-frame leaves a node
       decoding a data byte as a header.
     - high
     - ``headN_active`` clears the sender's credits. Frames are separated by
       an idle cycle, and a node leaving reset waits for one.
     - ``test=reset``, ``test=ringreset``
   * - 11
     - The SRAMs are not reset, so occupancy and tables disagree after
       ``rst_n`` and four-state simulation shows X on the valid outputs.
     - high
     - Each slice clears its tables in 128 cycles before granting its first
       credit.
     - ``test=reset``; four-state reset simulation (open)
   * - 12
     - The migration engine holds ``mig_ready`` low for two epochs, the
       merge stalls, the slices stop and the heads lose their credits.
     - high
     - The merge never waits. A newer report overwrites the unsent bank,
       never the one being read, and the drop is counted.
     - ``test=report``
   * - 13
     - A ring write to a ``clk`` register during ``rst_n`` alone is never
       acknowledged, or two copies of a register disagree after one domain's
       reset.
     - medium
     - One copy in the ``clk`` domain behind a handshake. A synchronized
       reset flag completes such an access with status 1.
     - ``test=registers``, ``test=reset``
   * - 14
     - Four SRAMs with pins on one long side need 134 um of edge to face the
       logic, and the slice is 81 um wide.
     - medium
     - Two stacks of two, west stack mirrored (MY), east stack R0, update
       logic between them.
     - floorplan check of the slice (macro orientation)
   * - 15
     - 220 ps to a tap plus 330 ps after it, with the 5% derate and the port
       driver, exceeds the 600 ps insertion cap.
     - medium
     - 150 ps to a tap and 300 ps after it, about 500 ps with derate, the
       slice tree built for least delay and the others balanced to it.
     - tree report at the slow corner (open, clock tree not yet built)
   * - 16
     - 576 SRAM inputs per slice at five hold buffers each reach 9 to 11% of
       cell area.
     - medium
     - SRAM clock pins about 60 ps ahead of the register leaves.
     - hold-buffer share after routing (open)
   * - 17
     - The ingress holds about 3,000 flops, so a 25 um column starts near
       60% utilization.
     - low
     - Ingress column about 28 um wide. Outlines are recomputed from the
       first synthesis.
     - floorplan check of the ingress (utilization)
   * - 18
     - With R0 copies and edge pins, the slice clock pins' centroid lies
       40 um off the array centre.
     - low
     - South row mirrored (MX), clock pin at the middle of the south edge,
       root at the crossing of the channels.
     - floorplan check of the top (pin sides); tap-arrival report (open)
   * - 19
     - Twelve filter entries folded once each, then two new pages back to
       back: the second victim's +1 finds the one-entry register full and is
       lost.
     - high
     - The head stalls, with records held in its credited input buffer,
       until the register has been sent (Interface, section 5).
     - ``test=filter``
   * - 20
     - The slice hash was the set folded to two bits XOR ``page[1:0]``, so
       pages with equal low bits reach a quarter of the sets of a slice.
     - high
     - The tag groups enter the slice hash through an invertible 2-bit map
       (Interface, section 4.1).
     - ``test=random``
   * - 21
     - A hot page of a host under quota finds a full set of cold entries
       whose hosts are all under quota, has no candidate and is never
       counted.
     - high
     - With no way of a host at or over quota, the set's lowest count is the
       candidate under the same compare-and-subtract rule (Interface,
       section 4.3, rule 2b).
     - ``test=quota``
   * - 22
     - ``rst_n`` during a report leaves the migration engine taking the next
       header as a word of the old report.
     - medium
     - ``mig_active`` falls in reset, and the engine discards an unfinished
       report (Interface, section 6.3).
     - ``test=reset``
