import numpy as np

BANKS = 8
WORD = 64


def interleave(e_bits, qm):
    rows = np.asarray(e_bits).reshape(qm, len(e_bits) // qm)
    return rows.T.reshape(-1)


def row_words(word, e, qm):
    """Row words (row, word, bank) touched by selected word `word` of a codeblock."""
    row_bits = e // qm
    touched = []
    for bit in range(WORD * word, min(WORD * (word + 1), e)):
        row, column = divmod(bit, row_bits)
        item = (row, column // WORD, (row + column // WORD) % BANKS)
        if item not in touched:
            touched.append(item)
    return touched
