Logic depth of two limiting paths
=================================

On the global routes of run ``pass10`` two register paths that no clock skew
could rescue limited setup at SS. Both were deep because synthesis had built a
wide function as a chain, not because of placement:

.. code-block:: text

   -15.7 ps  u_regs.cw_value_2[0] -> u_regs.cw_value_2[31]          (pass10-base)
             QN, then 14 OR gates, XOR2, AND2, AO21
   -42.6 ps  u_link_rx.g_bank[2].head[2] -> u_ctx.u_group_f.read_skip   (pass10-fcs)
             AND2 AO21 OR2 OA21 (bank select), NAND2 OA21 (set-up select),
             XNOR2 OR4 OR5 (compare), AND4 AND5 AND5 NAND2 OR4 OR4 OR4 OA31 (hits)

ABC maps for area wherever its own estimate leaves slack, and with no wires in
that estimate both paths looked short enough to chain. The codeword counter
loop (``cw_sum_2 = cw_value_2 + 1``) became a ripple of OR gates over the
inverted outputs. The grant's flow passed a 4-to-1 select by the binary bank
pointer, built as a chain through the four heads, and the 45 flow hits of the
FCS group (21 in flight, 24 queued) were joined as a chain.

Fix
---

Commit ``e2659ca`` builds the increment from kept flags of four-bit groups and
of the lower block of four groups, so that every carry is a short AND of kept
terms. Commit ``3082cfc`` makes the reader's copy of the bank pointer one-hot,
selects the flow in two kept halves of two heads, and joins each group's hits
in kept groups of four. Neither change moves a register, so the ports see the
same values in the same cycles. Yosys proved ``usr_regs`` and the FCS context
group equal to their old RTL (``equiv_simple`` and ``equiv_induct``), and the
one-hot select equal to the binary one by induction.

Results
-------

Each netlist comes from ``make flow-synth-REV`` and is timed with OpenSTA at
SS, with ideal clocks, no parasitics and the functional constraints. Depth
counts the cells after the launching register, buffers included. Cell counts
are those of the synthesis statistics, including the kept walker selects.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``518b751``
     - ``e2659ca``
     - ``3082cfc``
   * - Counter loop, base: depth, arrival
     - 17, 834 ps
     - 10, 588 ps
     - 10, 600 ps
   * - Counter loop, final revision: depth, arrival
     - 17, 853 ps
     - 10, 589 ps
     - 10, 600 ps
   * - Head to FCS group ``read_skip``: depth, arrival
     - 19, 795 ps
     - 16, 695 ps
     - 14, 612 ps
   * - Worst slack into FCS group ``read_skip``
     - -1.1 ps (bank pointer, 19 cells)
     - +70.5 ps (bank pointer, 18 cells)
     - +144.1 ps (``read_vld``, 15 cells)
   * - Head to walker group ``read_skip``, base: depth, arrival
     - 18, 728 ps
     - 18, 665 ps
     - 12, 569 ps
   * - Cells, base
     - 141,606
     - 142,349
     - 142,238
   * - Cells, final revision
     - 172,519
     - 173,559
     - 172,011

The cell counts move by up to 0.6% between runs, far more than the 32-bit
increment adds, because any change of the RTL moves ABC's choices across the
whole block. The same effect took the FCS path from 19 to 16 cells in the
synthesis of ``e2659ca``, which did not touch it. Only the kept structure holds the depth
from one synthesis to the next.

The new worst path into the FCS group's skip register comes from its own
``read_vld`` through the drain pick, 15 cells. Placement and routing were not
run, so the routed slack of either path is not known.
