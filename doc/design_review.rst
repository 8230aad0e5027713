Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second review of
the plan followed with six more cases, and a third round covers two changes of
logic structure made after global routing. The table gives each fault, its
severity, the fix, and the test or run that covers it. Run names are those of
the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After reset the staging is empty and the sender holds no credit. With
       credits returned only when an entry is read, no beat is ever sent.
     - serious
     - From the cycle after ``dl_ready`` rises the block owes 128 credits, and
       an owed-credit counter pulses ``dl_credit`` once a cycle.
     - Every run starts from reset; ``workload`` prints ``link_stall_cycles``
       counted from the first credit.
   * - DR-2
     - Grant A of flow f writes back after grant B of f has read the SRAM and
       before B merges. B starts from the context before A.
     - serious
     - A queue entry is written to its macro only when no grant of its flow is
       in flight or being read, so B finds A's copy in the queue.
     - Context pipeline model; ``back_to_back`` run (A, one grant of another
       flow, then B, also in one bank, and B with a sequence gap or a pointer
       mismatch); ``bank_stress`` run.
   * - DR-3
     - Back-to-back grants B and C of flow f. C enters the walker while B's
       packer and FCS state do not exist yet.
     - serious
     - One group per unit and slice. Each unit takes its group at its own
       entry and forwards its own final state to a following grant of the
       same flow.
     - ``back_to_back`` run with grants of 1, 2 and 3 beats, both revisions;
       context pipeline model.
   * - DR-4
     - A frame alone in a grant waits in the context for the flow's next
       grant, which may never come.
     - serious
     - At segment end the bytes up to the last frame end leave at once.
     - ``idle_exit`` run, with a bound on the frame's exit time.
   * - DR-5
     - The end of a segment is known only when the next grant starts.
     - serious
     - ``dl_eog`` marks the grant's last codeword.
     - ``idle_exit`` run.
   * - DR-6
     - The central band cannot hold the logic placed in it.
     - serious
     - Region area budgets, queues and merges in the slice columns, side band
       and MAP store in the corners.
     - Placement run record, density by region.
   * - DR-7
     - One-beat grants of flows that share a bank need a read and a write per
       cycle on one single-port macro.
     - serious
     - Bank by flow bits [1:0], read skipping, replacement in the queues.
       Full rate is claimed for grants of two beats or more, and for one-beat
       grants in different banks, of segments that are good and pass the
       walker's entry check (no sequence gap, SID mismatch or pointer
       mismatch).
     - ``bank_stress`` run prints the stall cycles of both patterns and of
       10,000 one-beat grants whose bank changes at every grant.
   * - DR-8
     - A core reset alone leaves frames open at the packet buffer.
     - serious
     - ``core_rst_n`` also resets the link sender and the stream input, an
       integration rule.
     - ``core_reset`` run, mid-frame with ``pb_tready`` low.
   * - DR-9
     - More than 1,024 flows do not fit the ports or the macros.
     - minor
     - ``USR_FLOWS`` stays at 1,024.
     - Specification; synthesis report.
   * - DR-10
     - A header whose LEN is corrupted below its extended-header length ends a
       frame as good before its HCS verdict.
     - minor
     - LEN below the extended-header length is a header failure.
     - ``errors`` run.
   * - DR-11
     - The south tier's read pins face away from the central band.
     - minor
     - R180 and MX in the south tier.
     - Floorplan target script checks the orientations.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Carrying the whole open remainder at segment end makes five output
       beats for four input beats with 33- and 79-byte frames.
     - serious
     - At most 8 bytes are carried, so N input beats give at most N output
       beats when no frame is shorter than 32 bytes and none ends as bad.
     - ``two_beat_56`` run, which fails on any link stall.
   * - 2
     - The FCS running value shares a slice with the walker's fields, so a
       shared single-port slice needs three accesses in two cycles.
     - serious
     - One group per slice.
     - Context pipeline model; ``fcs`` run.
   * - 3
     - Holding the reader only on a full queue loses write-backs of grants
       already past the staging read.
     - serious
     - The reader holds while grants in flight plus queue occupancy reach the
       depth less two.
     - Context pipeline model (reservation switch);
       ``bank_stress`` run.
   * - 4
     - One boundary offset cannot describe a frame that starts and ends in the
       same beat.
     - serious
     - Separate start and end offsets in ``pb_tuser``.
     - ``errors`` run (a 32-byte frame at byte 0 followed by
       another).
   * - 5
     - A flow may never resume after an erased header or a core reset, since
       its sequence number no longer matches.
     - serious
     - A good segment always loads its number plus one, and a hunting flow
       restarts at any good segment's pointer.
     - ``erasure`` and ``core_reset`` runs; segment model.
   * - 6
     - An acknowledged flow set-up is overwritten by initialization or by a
       grant in progress.
     - serious
     - Error responses until initialization ends; the set-up travels the
       context pipeline as a grant without data.
     - ``backpressure`` and ``ring`` runs.

Logic structure after global routing
------------------------------------

Two register paths limited setup at SS on the global routes of run
``pass10``. In both, synthesis had built a wide function as a chain. Depths
are counted in cells after the launching register, buffers included, on the
synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Codeword ends of one channel in consecutive cycles. The increment of
       ``cw_value_2`` carries through a chain of 14 OR gates, 17 cells in
       the loop, and misses setup by 15.7 ps in run ``pass10-base``.
     - serious
     - Carry in groups of four bits from kept group and block flags. The
       loop passes 10 cells.
     - Every run, which reads every counter at its end; ``ring`` run
       (counter reads during traffic).
   * - 2
     - A grant start in the final revision. The head's flow passes a select
       built as a chain through the four heads and 45 flow hits joined as a
       chain, 24 levels to the FCS group's ``read_skip``, and misses setup by
       42.6 ps in run ``pass10-fcs``.
     - serious
     - One-hot copy of the bank pointer, flow selected in two kept halves,
       hits joined in kept groups of four. The path passes 14 cells instead
       of 19.
     - ``back_to_back`` and ``bank_stress`` runs, both revisions.
