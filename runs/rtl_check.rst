Final netlist against the RTL
=============================

The rtl check of ``signoff-1`` compares the final netlist of ``route-2`` with the RTL register by
register and failed on the four tracking channels::

    fail registers: 397 of 11135 registers' next states differ from the RTL: u_trk0.early_i[10], ...
    unmatched registers u_trk0.early_i[0]
    differs registers u_trk0.sum_digit[...]

Of the 397, 180 differed and 217 had no partner: ``early_i``, ``early_q`` and ``prompt_i`` bits 0 to
8 and the 27 ring registers ``sum_digit`` of each channel, and ``u_region_match.compare_equal``.

Cause
-----

``sum_digit`` was an unpacked array of twelve 9-bit digits that shift by one place each burst edge.
The Slang front end offers every unpacked array to memory inference, and Yosys's memory passes took
it for a memory of twelve words, then widened it to words of 18 bits (the synthesized
``mem.json`` lists ``sum_digit`` with ``WIDTH`` 18 in every channel). Mapped back to flip-flops, the
ring registers came out named ``sum_digit[0..5][0..17]`` instead of ``sum_digit[0..11][0..8]``, so
the check could not pair them, and every register whose next state reads the ring (the dump
registers) differed through them.

Fix
---

``sum_digit`` is a packed array in rtl/trk_channel.sv (commit bbb6566), with this report as its
reason. A packed array is never a memory, so every digit keeps its own registers and names. The
function is unchanged, and the bench passed 15 of 15 items on it before the rebuild.

On the clock-tree database of the rebuilt design (``cts-5``) the check then found one register::

    fail registers: 1 of 11135 registers' next states differ from the RTL: u_region_match.compare_equal
    note: 2 registers of the RTL have no partner: u_region_match.stage_mask[0], u_acq.shadow_target[0]
    note: every difference comes through those registers

``stage_mask[0]`` is loaded from bit 0 of ``16'hFFFF`` shifted right, always 1, and has no reset, so
synthesis puts its constant in its place. ``shadow_target[0]`` has no load and is removed. Neither
was re-encoded. The check starts both designs from matching states, and with no partner
``stage_mask[0]`` may start at 0 in the RTL, where ``compare_equal`` then differs, although the
register is always loaded before ``compare_equal`` reads it. Listed under ``[[retimed]]``, the two
registers would leave ``compare_equal`` to the check's random runs, but those never load the region
matcher, and the check stopped with::

    error run: nothing behind [[retimed]] changed in the random cycles (u_region_match.compare_equal)

So the entry is not kept. The cure is in the RTL: a reset on ``stage_mask``, or the constant bit
written as a constant. The second was taken.

The constant written in the RTL
-------------------------------

``stage_mask`` now holds bits 15 to 1 of the width mask only, and the compare reads
``{stage_mask, 1'b1}`` (rtl/region_match.sv). The function is the same: bit 0 of the mask is 1 for
every field width, and the other bits keep their registers and names. The flow's synthesis of the
new RTL has 55,501 cells against the old one's 55,490, with gate counts moved in many units (ABC maps
each unit afresh) and the same registers apart from ``stage_mask[0]``. The routed database of ``route-3`` was built from the old synthesis, so
the new one is its netlist of record: ``signoff run --only rtl,equiv -D variant=base`` (run
``rtlfix``) read ``route-3``'s final netlist against the new synthesis and the new RTL:

::

    PASS  equiv        6 of 6 items passed, 65 s
    pass registers 11135 of 11135 registers' next states proved equal to the RTL
    pass clocks 10528 of 10528 registers' clocks and edges proved equal to the RTL
    pass resets 10528 of 10528 registers' resets and sets proved equal to the RTL
    fail pending/registers: nothing fails under the pending row columbine_dcr:rtl:registers: remove the row

The row was removed from signoff/pending. The bench, coverage and mutants passed on the new RTL
(``signoff run --only lock,design,bench,mutants,coverage``, 5 of 5 checks).

The ECO stage (``make eco``) takes the synthesis of the current RTL as its netlist of record in the
same way, so that the sign-off of its database proves it equal to that synthesis (equiv) and to the
RTL (rtl). A clean checkout synthesizes and lays out the new RTL from the start; that layout has not
been built.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers that differ or have no partner
   * - ``signoff-1`` on ``route-2``
     - 397 (180 differ, 217 unpaired)
   * - ``--only rtl`` on ``cts-5``, packed ring
     - 1 (``compare_equal``, through 2 removed registers)
   * - the same with both removed registers under ``[[retimed]]``
     - stopped: the random runs never moved ``compare_equal``
   * - ``rtlfix``: ``route-3``'s final netlist against the new RTL and its synthesis
     - 0 (11,135 of 11,135 proved; equiv 10,508 of 10,508 against the new synthesis)
