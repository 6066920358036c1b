"""Bit-exact reference model of Columbine-DCR.

    import columbine as cb
    fe_i, fe_q = cb.stimulus.frontend_signal(16 * 4092, g2_state=0x0DF, code_phase=300,
                                                amplitude=0.1, noise=2.5)
    i_codes, q_codes = cb.frontend.decimate(fe_i, fe_q, threshold=10)
    words = cb.snapshot.pack_snapshot(i_codes, q_codes)
    result = cb.acquisition.search(i_codes, q_codes, 0x0DF, bin_count=1)

Modules, in data-flow order: frontend, snapshot, gold, carrier, acquisition, tracking, symbols,
viterbi, framing, reports, stimulus. Each one's docstring shows its use.
"""

from . import (acquisition, carrier, framing, frontend, gold, reports, snapshot, stimulus, symbols,
               tracking, viterbi)
