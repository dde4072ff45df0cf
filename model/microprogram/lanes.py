"""Lane patterns of the model phase.

Offsets are lane-sequencer cycles from the pattern start. A line at offset o is
in the lane micro-instruction register at L+o, its uop reaches U0 at L+o+4 and
its broadcast operand is read from the scratch file at L+o+2.
"""

MASK = 0xFC
K_REG = [0, 1, 2, 3, 4, 5]
S_REG = {m: 6 + m for m in range(2, 8)}      # S2..S7 in r8..r13
I_REG = {2: 6, 3: 7, 4: 14, 5: 15}            # identity rows 2..5 in the file
I_BANK = {i: i for i in range(6)}              # identity column in the bank
T_BANK = {i: 8 + i for i in range(6)}          # running total in the bank

# Jacobian entry read by K[i], term m (None is +0.0)
J_TERMS = {
    0: [('-', 'F1'), ('+', 'COS'), ('-', 'SIN'), None, None, None],
    1: [('+', 'F0'), ('+', 'SIN'), ('+', 'COS'), None, None, None],
    2: [None, None, None, ('c', 'ONE'), None, None],
    3: [None, None, ('+', 'R'), ('+', 'VY'), None, ('c', 'ONE')],
    4: [None, ('+', 'J43'), ('+', 'J44'), ('+', 'J45'), ('c', 'KF'), None],
    5: [None, ('+', 'J53'), ('+', 'J54'), ('+', 'J55'), ('c', 'JF'), None],
}


def uop(op='MAC', first=0, last=0, a='OPND', b='RF', ra=0, rb=0, braddr=0, wr_rf=0, wd=0,
        wr_bank=0, bwaddr=0, to_hub=0, row=0, mask=MASK, operand=None):
    return dict(op=op, first=first, last=last, a=a, b=b, ra=ra, rb=rb, braddr=braddr, wr_rf=wr_rf,
                wd=wd, wr_bank=wr_bank, bwaddr=bwaddr, to_hub=to_hub, row=row, mask=mask,
                operand=operand)


def k_block(lines):
    for block in (0, 1):
        for t in range(6):
            for j in range(3):
                i = 3 * block + j
                o = 18 * block + 3 * t + j
                term = J_TERMS[i][t]
                operand = ('c', 'ZERO') if term is None else term
                lines[o] = uop(first=int(t == 0), last=int(t == 5), a='OPND', b='RF', rb=S_REG[2 + t],
                               wr_rf=int(t == 5), wd=K_REG[i], operand=operand)


def update_pattern():
    """Stages 1 to 3: K, then S rows 2..5 and the running total T."""
    lines = {}
    k_block(lines)
    # (first-term offset, dot): S dots read I from the file, T dots read the bank
    plan = [(36, ('S', 2)), (37, ('S', 3)), (38, ('S', 4)),
            (42, ('T', 0)), (43, ('S', 5)), (44, ('T', 1)),
            (48, ('T', 2)), (49, ('T', 3)), (50, ('T', 4)),
            (54, ('T', 5))]
    for o, (kind, i) in plan:
        if kind == 'S':
            lines[o] = uop(first=1, a='ONE', b='RF', rb=I_REG[i])
            lines[o + 3] = uop(last=1, a='OPND', b='RF', rb=K_REG[i], wr_rf=1, wd=S_REG[i],
                               operand=('c', 'STEP'))
        else:
            lines[o] = uop(first=1, a='ONE', b='BANK', braddr=('TPREV', i))
            lines[o + 3] = uop(last=1, a='OPND', b='RF', rb=K_REG[i], wr_bank=1, bwaddr=T_BANK[i],
                               operand=('c', 'WEIGHT'))
    return lines, 58


def final_pattern():
    """Stage 4: K, the last total to the hub, and S back to the identity."""
    lines = {}
    k_block(lines)
    # The hub serves the lowest lane first, so a batch of six results must drain
    # before the next one arrives, or lane 7 waits and its queue overflows.
    for n, i in enumerate(range(6)):
        o = 36 + 6 * n
        lines[o] = uop(first=1, a='ONE', b='BANK', braddr=('TPREV', i))
        lines[o + 3] = uop(last=1, a='OPND', b='RF', rb=K_REG[i], to_hub=1, row=i,
                           operand=('c', 'WEIGHT'))
    for o, i in ((37, 2), (38, 3), (40, 4), (41, 5)):
        lines[o] = uop(first=1, last=1, a='ONE', b='RF', rb=I_REG[i], wr_rf=1, wd=S_REG[i])
    return lines, 70


def init_pattern():
    """S starts as the identity column, and the identity is kept in the file and the bank."""
    lines = {}
    o = 0
    loads = [(S_REG[m], m) for m in range(2, 8)] + [(I_REG[i], i) for i in (2, 3, 4, 5)]
    for reg, lane in loads:
        lines[o] = uop(op='LOAD', a='OPND', wd=reg, operand=('c', 'ZERO'))
        lines[o + 1] = uop(op='LOAD', a='OPND', wd=reg, operand=('c', 'ONE'), mask=1 << lane)
        o += 2
    for i in range(6):
        if i < 2:
            lines[o] = uop(first=1, last=1, a='OPND', b='ONE', wr_bank=1, bwaddr=I_BANK[i],
                           operand=('c', 'ZERO'))
        else:
            lines[o] = uop(first=1, last=1, a='RF', ra=I_REG[i], b='ONE', wr_bank=1, bwaddr=I_BANK[i])
        o += 1
    return lines, o


def j_reads(lines):
    """(offset, entry, negate) of every Jacobian entry that a pattern reads."""
    out = []
    for o, line in sorted(lines.items()):
        opnd = line['operand']
        if opnd is not None and opnd[0] in '+-':
            out.append((o, opnd[1], opnd[0] == '-'))
    return out
