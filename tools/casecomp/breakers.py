import itertools

from .case import PORT_TABLE_ENTRIES, STEP, CaseError, load_time

SLOTS = 64
POLES_PER_SET = 6
SLOT_WORDS = 65536
HEADER_WORDS = 64
TAIL_WORDS = 64
MAX_SETS = 10


def groups_of(entries):
    return -(-entries // 4)


def pole_set_capacity(nodes):
    """Pole sets that fit one slot beside the matrix, header and pole-number table."""
    free = SLOT_WORDS - HEADER_WORDS - TAIL_WORDS - 9 * groups_of(nodes * nodes)
    return max(0, min(MAX_SETS, free // (9 * groups_of(6 * nodes + PORT_TABLE_ENTRIES))))


def pole_number(breaker, phase):
    return 3 * breaker + phase


def check_times(case):
    limit = 2 * load_time(case.nodes)
    for b in case.breakers:
        for what in ("opening", "closing"):
            if b["kind"] == "fault" and what == "opening":
                continue
            steps = b[f"{what}_steps"]
            if steps > 0xFFFF:
                raise CaseError(f"breaker '{b['name']}': {what} time is longer than 65,535 steps")
            if steps * STEP < limit - 1e-12:
                raise CaseError(
                    f"breaker '{b['name']}': {what} time {steps * STEP * 1e3:.3f} ms is shorter than "
                    f"two matrix loads ({limit * 1e3:.3f} ms at {case.nodes} nodes)")


def enumerate_states(case):
    """Walk every scenario through every order of each group of moves.

    Returns the patterns in slot order, the transitions and the serve table of
    the reference schedule. A transition is keyed by the slot it leaves, the
    moving breaker and the breakers that may still arc, and gives the pole set.
    """
    initial = tuple(b["closed"] for b in case.breakers)
    patterns = [initial]
    index = {initial: 0}
    poles_of = {}
    transitions = {}
    serve = []

    def slot_of(pattern):
        if pattern not in index:
            index[pattern] = len(patterns)
            patterns.append(pattern)
        return index[pattern]

    for scenario_number, scenario in enumerate(case.scenarios):
        state = initial
        for group in scenario:
            for order in itertools.permutations(group["moves"]):
                current = state
                arcing = []
                for breaker, action in order:
                    closed = action == "close"
                    if current[breaker] == closed:
                        raise CaseError(
                            f"breaker '{case.breakers[breaker]['name']}' is told to {action} "
                            f"but is already {'closed' if closed else 'open'}")
                    after = current[:breaker] + (closed,) + current[breaker + 1:]
                    source, target = slot_of(current), slot_of(after)
                    # A parting pole is held in the new state until its zero, and a
                    # making pole in the old state until the new one is resident.
                    holder = source if closed else target
                    arcing_now = tuple(sorted(arcing))
                    members = sorted(set(arcing_now) | {breaker})
                    poles = tuple(sorted(pole_number(b, p) for b in members for p in case.breakers[b]["phases"]))
                    if len(poles) > POLES_PER_SET:
                        names = ", ".join(case.breakers[b]["name"] for b in members)
                        raise CaseError(f"breakers {names} may be held together with {len(poles)} poles, "
                                        f"at most {POLES_PER_SET} can be compensated at once")
                    poles_of.setdefault(holder, [])
                    if poles not in poles_of[holder]:
                        poles_of[holder].append(poles)
                    transitions[(source, breaker, arcing_now)] = (target, holder, poles)
                    arcing.append(breaker)
                    current = after
                final = current
            if len(patterns) > SLOTS:
                raise CaseError(f"the case reaches more than {SLOTS} breaker-level patterns "
                                f"(at least {len(patterns)}), the library holds {SLOTS}")
            if scenario_number == 0:
                serve.append((group, state))
            state = final

    # One set per slot serves every move when the union of its sets fits.
    for slot, sets in poles_of.items():
        union = tuple(sorted(set().union(*sets)))
        if len(union) <= POLES_PER_SET:
            poles_of[slot] = [union]
    capacity = pole_set_capacity(case.nodes)
    for slot, sets in poles_of.items():
        if len(sets) > capacity:
            raise CaseError(f"slot {slot} needs {len(sets)} pole sets, "
                            f"a 128 KiB slot holds {capacity} at {case.nodes} nodes")
    pole_sets = [poles_of.get(s, []) for s in range(len(patterns))]

    def set_of(holder, poles):
        return next(m for m, held in enumerate(pole_sets[holder]) if set(poles) <= set(held))

    table = []
    for (source, breaker, arcing), (target, holder, poles) in sorted(transitions.items()):
        table.append((source, breaker, target, set_of(holder, poles), arcing))
    events = []
    for group, state in serve:
        # Moves of a group are taken in the order their contacts move.
        timed = sorted(group["moves"], key=lambda m: move_step(case, group["step"], *m))
        arcing = []
        for breaker, action in timed:
            source = index[state]
            target, holder, poles = transitions[(source, breaker, tuple(sorted(arcing)))]
            arcing.append(breaker)
            state = patterns[target]
            events.append({"step": group["step"], "breaker": breaker, "action": action,
                           "move": move_step(case, group["step"], breaker, action),
                           "source": source, "slot": target, "set": set_of(holder, poles)})
    events.sort(key=lambda e: (e["step"], e["move"]))
    return patterns, pole_sets, table, events


def move_step(case, step, breaker, action):
    b = case.breakers[breaker]
    return step + (b["closing_steps"] if action == "close" else b["opening_steps"])
