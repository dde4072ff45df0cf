"""Lane patterns of the model phase at four lanes.

Offsets are lane-sequencer cycles from the pattern start. A line at offset o is
in the lane micro-instruction register at L+o, its uop reaches U0 at L+o+4, a
bank read leaves at L+o+3 and its broadcast operand is read from the scratch
file at L+o+2.

Lanes 0 to 2 hold two columns each, column c of lane k being column
j = 2 + 2k + c of S. The stage patterns are written for column 0 and run once
for each column: registers 8 to 15 and bank words take bit 2 and bit 3 from
the column.
"""

SENSITIVITY_LANES = (0, 1, 2)
MASK = 0x7
COLUMNS = 2
SOUTH = 0x100

K_REG = [0, 1, 2, 3, 4, 5]
SPARE_REG = 6
S_REG = {m: 6 + m for m in range(2, 6)}        # S rows 2..5 of column 0 in r8..r11, column 1 in r12..r15
I_WORD = {i: i for i in range(8)}              # identity column (rows 0..7) in the north bank
T_WORD = {i: SOUTH + i for i in range(6)}      # running total in the south bank


def column_of(lane, column):
    return 2 + 2 * lane + column


def lanes_with_one(row, column):
    """Lanes whose column `column` has 1.0 in `row` of the identity."""
    return [k for k in SENSITIVITY_LANES if column_of(k, column) == row]


def column_register(reg, column):
    return reg | (column << 2) if reg & 8 else reg


def column_word(word, column):
    return word | (column << 3)


# Jacobian entry read by K[i], term m (None is +0.0)
J_TERMS = {
    0: [('-', 'F1'), ('+', 'COS'), ('-', 'SIN'), None, None, None],
    1: [('+', 'F0'), ('+', 'SIN'), ('+', 'COS'), None, None, None],
    2: [None, None, None, ('c', 'ONE'), None, None],
    3: [None, None, ('+', 'R'), ('+', 'VY'), None, ('c', 'ONE')],
    4: [None, ('+', 'J43'), ('+', 'J44'), ('+', 'J45'), ('c', 'KF'), None],
    5: [None, ('+', 'J53'), ('+', 'J54'), ('+', 'J55'), ('c', 'JF'), None],
}


def uop(op='MAC', first=0, last=0, a='OPND', b='RF', ra=0, rb=0, braddr=0, previous=0, wr_rf=0, wd=0,
        wr_bank=0, bwaddr=0, to_hub=0, row=0, mask=MASK, operand=None, expect_a=None, expect_b=None, label=None,
        label_column=None):
    """One pattern line. expect_a and expect_b name what the register or bank operand must hold, and
    label names what the finished sum or the LOAD writes, for the register map check of the simulation:
    ('S', row, version), ('K', row, version), ('T', row, version), ('I', row) or ('SPARE',), where a version
    'cur' is the running stage, 'prev' the stage before and 'next' the stage after. label_column
    overrides the running column for the set-up, which names both columns' registers directly."""
    return dict(op=op, first=first, last=last, a=a, b=b, ra=ra, rb=rb, braddr=braddr, previous=previous,
                wr_rf=wr_rf, wd=wd, wr_bank=wr_bank, bwaddr=bwaddr, to_hub=to_hub, row=row, mask=mask,
                operand=operand, expect_a=expect_a, expect_b=expect_b, label=label,
                label_column=label_column)


def k_block(lines):
    """K = J S in 36 cycles. S rows 2 to 5 come from the file, rows 6 and 7 from the north bank."""
    for block in (0, 1):
        for t in range(6):
            for j in range(3):
                i = 3 * block + j
                o = 18 * block + 3 * t + j
                term = J_TERMS[i][t]
                operand = ('c', 'ZERO') if term is None else term
                common = dict(first=int(t == 0), last=int(t == 5), a='OPND', wr_rf=int(t == 5), wd=K_REG[i],
                              operand=operand, label=('K', i, 'cur') if t == 5 else None)
                if t < 4:
                    lines[o] = uop(b='RF', rb=S_REG[2 + t], expect_b=('S', 2 + t, 'cur'), **common)
                else:
                    lines[o] = uop(b='BANK', braddr=I_WORD[2 + t], expect_b=('I', 2 + t), **common)


def update_pattern():
    """Stages 1 to 3: K, then S rows 2..5 and the running total T."""
    lines = {}
    k_block(lines)
    # (first-term offset, dot); a T dot of stage 1 starts from the identity. No two T dots start 12
    # cycles apart, or the later one's read leaves as the earlier total is written to the south
    # bank, so T[5] starts at 43 and S[5] at 54.
    plan = [(36, ('S', 2)), (37, ('S', 3)), (38, ('S', 4)),
            (42, ('T', 0)), (43, ('T', 5)), (44, ('T', 1)),
            (48, ('T', 2)), (49, ('T', 3)), (50, ('T', 4)),
            (54, ('S', 5))]
    for o, (kind, i) in plan:
        if kind == 'S':
            lines[o] = uop(first=1, a='ONE', b='BANK', braddr=I_WORD[i], expect_b=('I', i))
            lines[o + 3] = uop(last=1, a='OPND', b='RF', rb=K_REG[i], wr_rf=1, wd=S_REG[i],
                               operand=('c', 'STEP'), expect_b=('K', i, 'cur'), label=('S', i, 'next'))
        else:
            lines[o] = uop(first=1, a='ONE', b='BANK', braddr=T_WORD[i], previous=1, expect_b=('T', i, 'prev'))
            lines[o + 3] = uop(last=1, a='OPND', b='RF', rb=K_REG[i], wr_bank=1, bwaddr=T_WORD[i],
                               operand=('c', 'WEIGHT'), expect_b=('K', i, 'cur'), label=('T', i, 'cur'))
    return lines, 58


def final_pattern():
    """Stage 4: K, the last total to the hub, and S back to the identity."""
    lines = {}
    k_block(lines)
    # Six cycles between the totals keep every result queue at two entries or fewer.
    for n, i in enumerate(range(6)):
        o = 36 + 6 * n
        lines[o] = uop(first=1, a='ONE', b='BANK', braddr=T_WORD[i], expect_b=('T', i, 'prev'))
        lines[o + 3] = uop(last=1, a='OPND', b='RF', rb=K_REG[i], to_hub=1, row=i,
                           operand=('c', 'WEIGHT'), expect_b=('K', i, 'cur'))
    for o, i in ((37, 2), (38, 3), (40, 4), (41, 5)):
        lines[o] = uop(first=1, last=1, a='ONE', b='BANK', braddr=I_WORD[i], wr_rf=1, wd=S_REG[i],
                       expect_b=('I', i), label=('S', i, 'next'))
    return lines, 70


def init_pattern():
    """S of both columns starts as the identity, and both identity columns go to the north bank.

    The set-up runs once, as column 0, with absolute register and word numbers.
    """
    lines = {}
    o = 0
    for column in range(COLUMNS):
        for m in range(2, 6):
            lines[o] = uop(op='LOAD', a='OPND', wd=column_register(S_REG[m], column), operand=('c', 'ZERO'),
                           label=('S', m, 'next'), label_column=column)
            o += 1
    for column in range(COLUMNS):
        for m in range(2, 6):
            ones = lanes_with_one(m, column)
            if ones:
                lines[o] = uop(op='LOAD', a='OPND', wd=column_register(S_REG[m], column), operand=('c', 'ONE'),
                               mask=sum(1 << k for k in ones), label=('S', m, 'next'), label_column=column)
                o += 1
    # r6 holds 1.0 where row 6 or 7 of a lane's column is 1
    spare_ones = sorted(set(lanes_with_one(6, 0) + lanes_with_one(7, 1)))
    assert not lanes_with_one(7, 0) and not lanes_with_one(6, 1)
    lines[o] = uop(op='LOAD', a='OPND', wd=SPARE_REG, operand=('c', 'ZERO'), label=('SPARE',))
    lines[o + 1] = uop(op='LOAD', a='OPND', wd=SPARE_REG, operand=('c', 'ONE'), mask=sum(1 << k for k in spare_ones),
                       label=('SPARE',))
    o += 2
    for column in range(COLUMNS):
        for i in range(8):
            word = column_word(I_WORD[i], column)
            common = dict(first=1, last=1, b='ONE', wr_bank=1, bwaddr=word, label=('I', i), label_column=column)
            if 2 <= i <= 5:
                lines[o] = uop(a='RF', ra=column_register(S_REG[i], column), expect_a=('S', i, 'next'), **common)
            elif lanes_with_one(i, column):
                lines[o] = uop(a='RF', ra=SPARE_REG, expect_a=('SPARE',), **common)
            else:
                lines[o] = uop(a='OPND', operand=('c', 'ZERO'), **common)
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


def bank_read_word(line, stage, column):
    """Nine-bit word of a bank read: a T read of stage 1 goes to the identity in the north bank."""
    word = line['braddr']
    if line['previous'] and stage == 1:
        word &= ~SOUTH
    return column_word(word, column)
