import sys
import plan as PL, emit
P = int(sys.argv[1])
best = None
for l1 in range(110, 140, 2):
    for seed in [None] + list(range(40)):
        try:
            p = PL.plan_model(P, l1, verbose=False, seed=seed)
            emit.model_rom(p)
        except (RuntimeError, AssertionError):
            continue
        words = max(p['where'].values()) + 1
        key = (words, p['end'])
        if best is None or key < best[0]:
            best = (key, l1, seed)
            print('P', P, 'l1', l1, 'seed', seed, 'words', words, 'end', p['end'], flush=True)
print('best', best)
