diff -u a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,6 +8,7 @@
 import random
 import sys
 import tempfile
+from collections import deque
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import hht_model as hm  # noqa: E402
@@ -44,6 +45,12 @@
 OP_MESSAGE_PART = 0x1A
 OP_SEGMENT_HOLD = 0x1B
 OP_PRELOAD = 0x1C
+OP_SEGMENT_HOLD_BACKGROUND = 0x1D
+OP_AT = 0x1E
+OP_DEADLINE = 0x1F
+OP_MATCH_READ = 0x20
+OP_MATCH_ENTRY = 0x21
+OP_MATCH_CHECK = 0x22
 
 ALL_ONES = 0xFFFFFFFF
 
@@ -211,8 +218,10 @@
 
     # A preload writes a row behind the bank through the bench's SRAM model, so it keeps off the
     # last two rows of the clear walk, which the bank still holds for forwarding.
-    def preload(self, stage, index, digest_value, count):
+    def preload(self, stage, index, digest_value, count, stamp=0):
         assert index & 0x7F < hm.ROWS - 2
+        assert stamp == 0 or self.model.aging
+        count |= stamp << hm.AGED_BITS
         self.model.preload(stage, index >> 7, index & 0x7F, digest_value, count)
         self.op(OP_PRELOAD, (stage << 10) | index, 0, hm.pack_entry(digest_value, count))
 
@@ -1396,6 +1405,777 @@
     return case
 
 
+# Aging revision runs. Once the epoch timer runs, the model must step in every cycle that the bench
+# clocks, so every cycle belongs to a segment and register accesses are made inside background
+# segments at planned cycles. The bench fails an access acknowledged more than TIMED_DEADLINE cycles
+# after its request, so it was performed within that window. The model performs it TIMED_DELAY
+# cycles after the request, and every check either keeps clear of the window or is matched against
+# each cycle in it. A spacing that is not a multiple of 8 moves reads across the walk's steps.
+TIMED_DEADLINE = 44
+TIMED_DELAY = 22
+TIMED_SPACING = 65
+HOLD_MIN = 64
+EPOCH_CYCLES = hm.PRESCALE * hm.PERIOD_MIN
+CLEAR_CYCLES = 136
+CLEAR_DEADLINE = 230
+CLEAR_SPACING = 260
+
+# A read or a stop of the timer is placed this long after an advance, when the walk has ended even
+# if the timer started at the far end of its write's window.
+AFTER_WALK = 1150
+
+
+class Timed:
+    """Background segments that keep the model in step with the bench while the timer runs."""
+
+    def __init__(self, case):
+        self.case = case
+        self.kind = None
+        self.pending = deque()
+
+    def _open(self, kind):
+        if self.kind == kind:
+            return
+        self.close()
+        case = self.case
+        self.kind = kind
+        self.start = case.cycle
+        self.position = len(case.prog)
+        case.op(OP_SEGMENT_HOLD_BACKGROUND if kind == "hold" else OP_SEGMENT_BACKGROUND, 0, case.cycle)
+
+    # End the open segment. No access may be outstanding, so the bench waits for its end.
+    def close(self):
+        if self.kind is None:
+            return
+        case = self.case
+        assert not self.pending
+        length = case.cycle - self.start
+        assert length > 0
+        case.prog[self.position] |= length
+        case.op(OP_SEGMENT_WAIT)
+        self.kind = None
+
+    # Leave the background only with the timer stopped and no walk under way, because the bench
+    # then clocks cycles that the model does not see.
+    def finish(self):
+        self.close()
+        model = self.case.model
+        assert model.period == 0
+        assert model.walk_start is None or model.cycle - model.walk_start > hm.AGING_SPACING * hm.ROWS
+
+    def feed(self, rows):
+        self._open("rows")
+        self.pending.extend(rows)
+
+    def idle(self, cycles, keep=False):
+        case = self.case
+        if cycles <= 0:
+            return
+        if self.pending:
+            assert self.kind == "rows"
+        elif not keep or self.kind is None:
+            self._open("hold" if cycles >= HOLD_MIN else "rows")
+        for _ in range(cycles):
+            row = self.pending.popleft() if self.pending else case.row()
+            if self.kind == "rows" or case.cycle == self.start:
+                case.step(row)
+            else:
+                case._advance(row)
+                case.held += 1
+
+    def until(self, cycle, keep=False):
+        assert cycle >= self.case.cycle, (cycle, self.case.cycle)
+        self.idle(cycle - self.case.cycle, keep)
+
+    def drain(self):
+        self.idle(len(self.pending), keep=True)
+
+    def request(self, address, data=0, write=True):
+        case = self.case
+        if self.kind is None:
+            self._open("rows")
+        request = case.cycle
+        case.op(OP_AT, 0, request)
+        case.op(OP_REQUEST, address, data, int(write))
+        case.accesses += 1
+        return request
+
+    def complete(self, request, expected=0, mask=0, deadline=TIMED_DEADLINE):
+        self.case.op(OP_COMPLETE, 0, expected, mask)
+        self.case.op(OP_DEADLINE, 0, request + deadline)
+
+    # The model performs the access at delay cycles after the request.
+    def write(self, address, data, delay=TIMED_DELAY):
+        request = self.request(address, data)
+        self.idle(delay, keep=True)
+        self.case.model.reg_write(address, data)
+        self.complete(request)
+        self.idle(TIMED_SPACING - delay, keep=True)
+        return request
+
+    def read(self, address, mask=ALL_ONES):
+        request = self.request(address, write=False)
+        self.idle(TIMED_DELAY, keep=True)
+        expected = self.case.model.reg_read(address) & mask
+        self.complete(request, expected, mask)
+        self.idle(TIMED_SPACING - TIMED_DELAY, keep=True)
+
+    def read_entry(self, stage, index):
+        self.write(hm.REG_TABLE_ADDR, (stage << 10) | index)
+        self.read(hm.REG_TABLE_LO)
+        self.read(hm.REG_TABLE_HI)
+
+    # A clear takes the stages for its drain and walk, so the model holds it for as long.
+    def clear(self):
+        case = self.case
+        request = self.request(hm.REG_CTRL, hm.CTRL_ENABLE | hm.CTRL_CLEAR)
+        self.idle(TIMED_DELAY, keep=True)
+        case.model.reg_write(hm.REG_CTRL, hm.CTRL_ENABLE | hm.CTRL_CLEAR, quiet_clear=False)
+        case.model.start_clear(case.cycle, case.cycle, case.cycle)
+        self.idle(CLEAR_CYCLES, keep=True)
+        case.model.end_clear()
+        self.complete(request, deadline=CLEAR_DEADLINE)
+        self.idle(CLEAR_SPACING - CLEAR_CYCLES - TIMED_DELAY, keep=True)
+        return request
+
+    def preload(self, stage, index, digest_value, count, stamp):
+        while self.kind is None or not self.case.model.quiet():
+            self.idle(1, keep=True)
+        self.case.op(OP_AT, 0, self.case.cycle)
+        self.case.preload(stage, index, digest_value, count, stamp)
+        self.idle(4, keep=True)
+
+    def reg_reset(self):
+        self.case.op(OP_AT, 0, self.case.cycle)
+        self.case.op(OP_REG_RESET)
+        self.idle(TIMED_SPACING, keep=True)
+
+    def start_timer(self, period=hm.PERIOD_MIN, delay=TIMED_DELAY):
+        request = self.write(hm.REG_EPOCH_PERIOD, period, delay)
+        return request + TIMED_DELAY
+
+
+def epoch_word(model):
+    return model.reg_read(hm.REG_EPOCH_PERIOD)
+
+
+# Reads that follow a write of uncertain timing are matched against every case it allows.
+def match_candidates(case, block, delays=range(TIMED_DEADLINE + 1)):
+    results = []
+    for delay in delays:
+        trial = copy.deepcopy(case)
+        trial.match = []
+        block(trial, delay)
+        results.append((delay, trial.match))
+    case.match = []
+    block(case, TIMED_DELAY)
+    words = len(case.match)
+    assert all(len(found) == words for _, found in results)
+    assert (TIMED_DELAY, case.match) in results
+    base = len(case.extra)
+    case.extra.append((len(results) << 32) | words)
+    for delay, found in results:
+        case.extra.append(delay)
+        case.extra.extend(found)
+    case.op(OP_MATCH_CHECK, 0, base)
+    return len({tuple(found) for _, found in results})
+
+
+def match_read(case, address):
+    case.op(OP_MATCH_READ, address)
+    case.accesses += 1
+    case.match.append(case.model.reg_read(address))
+
+
+def match_entry(case, stage, index):
+    case.op(OP_MATCH_ENTRY, (stage << 10) | index)
+    case.accesses += 3
+    case.model.reg_write(hm.REG_TABLE_ADDR, (stage << 10) | index)
+    case.match.append(case.model.reg_read(hm.REG_TABLE_LO))
+    case.match.append(case.model.reg_read(hm.REG_TABLE_HI))
+
+
+def send_one_a_cycle(case, keys):
+    rows = []
+    for order, key in enumerate(keys):
+        lanes = [0, 0, 0, 0]
+        lanes[order % hm.LANES] = case.flow(key)
+        rows.append(case.row(1 << (order % hm.LANES), lanes))
+    case.segment(rows)
+
+
+def read_entries(case, entries):
+    for stage, index in entries:
+        case.read_entry(stage, index >> 7, index & 0x7F)
+
+
+def age_probes(case, place, epoch):
+    """Rows 0 to 3 epochs old in every stage and update rule, met by one descriptor a cycle while the
+    timer is stopped."""
+    model = case.model
+    assert model.aging and model.epoch == epoch and model.period == 0
+    rng = case.rng
+    top = hm.AGED_MAX
+    sends = []
+    entries = []
+
+    # stage 1: add, displace, empty after aging, and a table read alone
+    for elapsed in range(hm.EPOCHS):
+        stamp = (epoch - elapsed) % hm.EPOCHS
+        key, rows = place.flow({1: place.index(1)})
+        case.preload(1, rows[1], hm.digest(key), rng.randrange(0x200000, top), stamp)
+        sends.append(key)
+        entries.append((1, rows[1]))
+
+        stored, rows = place.flow({1: place.index(1)}, fresh=(2,))
+        displacer, _ = place.flow({1: rows[1]})
+        case.preload(1, rows[1], hm.digest(stored), rng.randrange(0x1000, top), stamp)
+        sends.append(displacer)
+        entries += [(1, rows[1]), (2, rows[2])]
+
+        if elapsed:
+            stored, rows = place.flow({1: place.index(1)}, fresh=(2,))
+            displacer, _ = place.flow({1: rows[1]})
+            case.preload(1, rows[1], hm.digest(stored), (1 << elapsed) - 1, stamp)
+            sends.append(displacer)
+            entries += [(1, rows[1]), (2, rows[2])]
+
+        index = place.index(1)
+        case.preload(1, index, place.other_digest(()), rng.randrange(1, top), stamp)
+        entries += [(1, index), (1, index)]
+
+    # Later stages: the carried entry passes residents at the top in the stages before its own.
+    for rule_number, rule in enumerate(("add", "keep", "take", "empty")):
+        for elapsed in range(hm.EPOCHS):
+            if rule == "empty" and not elapsed:
+                continue
+            stamp = (epoch - elapsed) % hm.EPOCHS
+            stage = 2 + (4 * rule_number + elapsed) % (hm.STAGES - 1)
+            carried = rng.randrange(0x1000, 0x8000)
+            fresh = [other for other in range(2, hm.STAGES + 1) if other != stage]
+            key, rows = place.flow({1: place.index(1), stage: place.index(stage)}, fresh=fresh)
+            displacer, _ = place.flow({1: rows[1]})
+            case.preload(1, rows[1], hm.digest(key), carried, epoch)
+            for before in range(2, stage):
+                case.preload(before, rows[before], place.other_digest({hm.digest(key)}), top, epoch)
+            sends.append(displacer)
+            entries += [(1, rows[1]), (stage, rows[stage])]
+
+            if rule == "add":
+                case.preload(stage, rows[stage], hm.digest(key), rng.randrange(0x1000, top), stamp)
+            elif rule == "keep":
+                case.preload(stage, rows[stage], place.other_digest({hm.digest(key)}), carried << elapsed, stamp)
+                if stage < hm.STAGES:
+                    entries.append((stage + 1, rows[stage + 1]))
+            elif rule == "take":
+                other, other_rows = place.flow({}, fresh=range(stage + 1, hm.STAGES + 1))
+                case.preload(stage, rows[stage], hm.digest(other), (carried << elapsed) - 1, stamp)
+                if stage < hm.STAGES:
+                    entries.append((stage + 1, other_rows[stage + 1]))
+            else:
+                case.preload(stage, rows[stage], place.other_digest({hm.digest(key)}), (1 << elapsed) - 1, stamp)
+
+    case.message(f"updates at epoch {epoch}")
+    send_one_a_cycle(case, sends)
+    case.message(f"reads at epoch {epoch}")
+    read_entries(case, entries)
+    case.read_counters()
+
+
+def case_aging_age():
+    case = Case("aging_age", 301)
+    keys = case.distinct_keys(hm.STAGES)
+    case.start(keys, 0)
+    place = Placer(case, keys)
+    age_probes(case, place, 0)
+
+    # Rows left alone are halved by the walk once in each epoch, beyond the four that the stamp counts.
+    case.message("idle rows")
+    groups = []
+    for epochs in range(1, 7):
+        group = []
+        for count in (hm.AGED_MAX, case.rng.randrange(0x400, hm.AGED_MAX), 37):
+            stage = case.rng.randrange(1, hm.STAGES + 1)
+            index = place.index(stage)
+            case.preload(stage, index, place.other_digest(()), count, 0)
+            group.append((stage, index))
+        groups.append(group)
+    timed = Timed(case)
+    case.message("timer at 2048 cycles")
+    start = timed.start_timer()
+    for epochs, group in enumerate(groups, start=1):
+        timed.until(start + epochs * EPOCH_CYCLES + AFTER_WALK)
+        timed.read(hm.REG_EPOCH_PERIOD)
+        for stage, index in group:
+            timed.read_entry(stage, index)
+        assert case.model.epoch == epochs % hm.EPOCHS
+    timed.write(hm.REG_EPOCH_PERIOD, 0)
+    timed.finish()
+
+    case.message("stopped at epoch 2")
+    case.read(hm.REG_EPOCH_PERIOD)
+    age_probes(case, place, 2)
+    case.read_registers()
+    return case
+
+
+def case_aging_repeat():
+    case = Case("aging_repeat", 302)
+    keys = case.distinct_keys(hm.STAGES)
+    case.start(keys, hm.AGED_MAX)
+    place = Placer(case, keys)
+    rng = case.rng
+
+    # Old rows met on consecutive cycles and after gaps: the first update ages the row, and the
+    # forwarded entries that follow carry the current stamp.
+    case.message("old rows")
+    lane_flows = []
+    for lane in range(hm.LANES):
+        key, rows = place.flow({1: place.index(1, bank=2 * lane)})
+        case.preload(1, rows[1], hm.digest(key), rng.randrange(0x100000, hm.AGED_MAX), (-1 - lane) % hm.EPOCHS)
+        lane_flows.append((key, rows))
+    flows = tuple(case.flow(key) for key, _ in lane_flows)
+    case.segment([case.row(0xF, flows) if cycle in (0, 1, 2, 4, 7, 8, 11) else case.row() for cycle in range(12)])
+    read_entries(case, [(1, rows[1]) for _, rows in lane_flows])
+
+    merged, merged_rows = place.flow({1: place.index(1)})
+    case.preload(1, merged_rows[1], hm.digest(merged), rng.randrange(0x100000, hm.AGED_MAX), 2)
+    flow = case.flow(merged)
+    case.segment([case.row(0xF, (flow,) * 4) for _ in range(5)])
+    read_entries(case, [(1, merged_rows[1])])
+    case.read_counters()
+
+    # One flow on two pipes, one on a third and one in row 0, whose walk step comes first, on every
+    # cycle across the advance. The advance falls where the write of the period was performed, which
+    # the bench knows only to within its window, so the reads are matched against every such cycle.
+    case.message("across an advance")
+    pair, pair_rows = place.flow({1: place.index(1, bank=1)}, fresh=(2,))
+    single, single_rows = place.flow({1: place.index(1, bank=2)}, fresh=(2,))
+    zero_index = 3 << hm.ROW_BITS
+    place.used.add((1, zero_index))
+    first, first_rows = place.flow({1: zero_index}, fresh=(2,))
+    for key, rows in ((pair, pair_rows), (single, single_rows), (first, first_rows)):
+        case.preload(1, rows[1], hm.digest(key), rng.randrange(0x100000, hm.AGED_MAX), 0)
+    lanes = (case.flow(pair), case.flow(pair), case.flow(single), case.flow(first))
+
+    def block(trial, delay):
+        timed = Timed(trial)
+        request = trial.cycle
+        timed.start_timer(delay=delay)
+        advance = request + TIMED_DELAY + EPOCH_CYCLES
+        timed.until(advance - 160)
+        timed.feed([trial.row(0xF, lanes) for _ in range(320)])
+        timed.drain()
+        timed.until(advance + AFTER_WALK)
+        timed.write(hm.REG_EPOCH_PERIOD, 0)
+        timed.finish()
+        trial.message("reads across the advance")
+        for rows in (pair_rows, single_rows, first_rows):
+            for stage in (1, 2):
+                match_entry(trial, stage, rows[stage])
+        for stage in (1, 2, 3):
+            match_read(trial, hm.stage_counter_address(stage, hm.STAGE_LANE_REQUESTS))
+            match_read(trial, hm.stage_counter_address(stage, hm.STAGE_LANE_LOSSES))
+        match_read(trial, hm.REG_EPOCH_PERIOD)
+
+    distinct = match_candidates(case, block)
+    assert distinct > TIMED_DEADLINE // 2, distinct
+    return case
+
+
+def case_aging_walk():
+    case = Case("aging_walk", 303)
+    keys = case.distinct_keys(hm.STAGES)
+    case.start(keys, hm.AGED_MAX)
+    place = Placer(case, keys)
+    rng = case.rng
+
+    # every row of one bank of stage 1 that a preload may take, and rows spread over the other stages
+    restamped = []
+    for row in range(hm.ROWS - 2):
+        index = (5 << hm.ROW_BITS) | row
+        place.used.add((1, index))
+        restamped.append((1, index))
+    for stage in range(2, hm.STAGES + 1):
+        restamped += [(stage, place.index(stage)) for _ in range(12)]
+    read_during = [(1, place.index(1, bank=6)) for _ in range(5)]
+    read_later = [(3, place.index(3, bank=6)) for _ in range(5)]
+    for stage, index in restamped + read_during:
+        case.preload(stage, index, place.other_digest(()), rng.randrange(0x100000, hm.AGED_MAX), 0)
+
+    # Four lanes in their own banks of stage 1, passing to their own banks of stage 2.
+    def lane_set(first_bank):
+        while True:
+            chosen = [place.flow({1: place.index(1, bank=first_bank + lane)}, fresh=(2,)) for lane in range(hm.LANES)]
+            if len({rows[2] >> hm.ROW_BITS for _, rows in chosen}) == hm.LANES:
+                return chosen
+
+    during = lane_set(0)
+    after_clear = lane_set(0)
+    next_walk = lane_set(0)
+
+    def traffic(chosen, cycles):
+        flows = tuple(case.flow(key) for key, _ in chosen)
+        return [case.row(0xF, flows) for _ in range(cycles)]
+
+    # A walk step every 8 cycles takes every bank, so lanes on every cycle for 944 cycles inside the
+    # walk lose 118 times each, whatever its phase.
+    case.message("first walk")
+    timed = Timed(case)
+    start = timed.start_timer()
+    advance = start + EPOCH_CYCLES
+    timed.until(advance + 40)
+    before = case.model.lane_losses[0]
+    timed.feed(traffic(during, 944))
+    for stage, index in read_during:
+        timed.read_entry(stage, index)
+    timed.drain()
+    timed.idle(8, keep=True)
+    assert case.model.lane_losses[0] - before == hm.LANES * 944 // hm.AGING_SPACING
+
+    case.message("five epochs")
+    timed.until(advance + 4 * EPOCH_CYCLES + AFTER_WALK)
+    assert case.model.epoch == 1
+    timed.write(hm.REG_EPOCH_PERIOD, 0)
+    timed.finish()
+    case.read(hm.REG_EPOCH_PERIOD)
+    read_entries(case, read_during + [(stage, rows[stage]) for _, rows in during for stage in (1, 2)])
+    case.read_counters()
+    case.message("restamped rows")
+    read_entries(case, restamped)
+
+    # A clear in the first walk, then an advance in the middle of a clear.
+    case.message("clear in a walk")
+    timed = Timed(case)
+    start = timed.start_timer()
+    advance = start + EPOCH_CYCLES
+    timed.until(advance + 200)
+    timed.clear()
+    timed.until(advance + 480)
+    timed.feed(traffic(after_clear, 480))
+    timed.drain()
+    timed.until(advance + EPOCH_CYCLES - 92)
+    case.message("advance in a clear")
+    timed.clear()
+    advance += EPOCH_CYCLES
+    timed.until(advance + 200)
+    timed.feed(traffic(after_clear, 480))
+    timed.drain()
+
+    case.message("next walk")
+    for stage, index in read_later:
+        timed.preload(stage, index, place.other_digest(()), rng.randrange(0x100000, hm.AGED_MAX),
+                      (case.model.epoch - 1) % hm.EPOCHS)
+    advance += EPOCH_CYCLES
+    timed.until(advance + 40)
+    timed.feed(traffic(next_walk, 944))
+    for stage, index in read_later:
+        timed.read_entry(stage, index)
+    timed.drain()
+    timed.until(advance + AFTER_WALK)
+    timed.write(hm.REG_EPOCH_PERIOD, 0)
+    timed.finish()
+    case.read(hm.REG_EPOCH_PERIOD)
+    read_entries(case, [(stage, rows[stage]) for chosen in (after_clear, next_walk) for _, rows in chosen
+                        for stage in (1, 2)])
+    read_entries(case, restamped[::9])
+    case.read_counters()
+    return case
+
+
+def case_aging_saturate():
+    case = Case("aging_saturate", 304)
+    keys = case.distinct_keys(hm.STAGES)
+    top = hm.AGED_MAX
+    case.start(keys, top - 1)
+    place = Placer(case, keys)
+    entries = []
+
+    case.message("stage 1")
+    lane_flows = []
+    for lane in range(hm.LANES):
+        key, rows = place.flow({1: place.index(1, bank=2 * lane)})
+        case.preload(1, rows[1], hm.digest(key), top - 1 - lane, 0)
+        lane_flows.append((key, rows))
+    flows = tuple(case.flow(key) for key, _ in lane_flows)
+    case.segment([case.row(0xF, flows) if cycle in (0, 1, 3, 6, 7, 9) else case.row() for cycle in range(10)])
+    entries += [(1, rows[1]) for _, rows in lane_flows]
+
+    merged, merged_rows = place.flow({1: place.index(1)})
+    case.preload(1, merged_rows[1], hm.digest(merged), top - 3, 0)
+    flow = case.flow(merged)
+    case.segment([case.row(0xF, (flow,) * 4) for _ in range(3)] + [case.row(), case.row(0xF, (flow,) * 4)])
+    entries.append((1, merged_rows[1]))
+
+    # A sum of exactly 2**22 must not reach the stamp.
+    exact, exact_rows = place.flow({1: place.index(1)})
+    case.preload(1, exact_rows[1], hm.digest(exact), top - 3, 0)
+    case.segment([case.row(0xF, (case.flow(exact),) * 4)])
+    assert case.model.entry(1, exact_rows[1] >> 7, exact_rows[1] & 0x7F) & top == top
+    entries.append((1, exact_rows[1]))
+
+    case.message("later stages")
+    sends = []
+    for stage in range(2, hm.STAGES + 1):
+        key, rows = place.flow({1: place.index(1), stage: place.index(stage)}, fresh=range(2, stage))
+        displacer, _ = place.flow({1: rows[1]})
+        case.preload(1, rows[1], hm.digest(key), 0x200000 + stage, 0)
+        for before in range(2, stage):
+            case.preload(before, rows[before], place.other_digest({hm.digest(key)}), top, 0)
+        case.preload(stage, rows[stage], hm.digest(key), top - 0x1000 * stage, 0)
+        sends.append(displacer)
+        entries.append((stage, rows[stage]))
+    send_one_a_cycle(case, sends)
+    for stage, index in entries[-5:]:
+        assert case.model.entry(stage, index >> 7, index & 0x7F) & top == top
+
+    # Residents at the top carry a saturated entry out of the last stage, and only a saturated count
+    # is above the threshold.
+    case.message("export")
+    exported = []
+    for count in (top - 2, top - 2, top - 2):
+        key, rows = place.flow({1: place.index(1)}, fresh=range(2, hm.STAGES + 1))
+        displacer, _ = place.flow({1: rows[1]})
+        case.preload(1, rows[1], hm.digest(key), count, 0)
+        for stage in range(2, hm.STAGES + 1):
+            case.preload(stage, rows[stage], place.other_digest({hm.digest(key)}), top, 0)
+        exported.append((key, rows, displacer))
+    sent = case.model.counters[hm.REG_EXPORT_SENT]
+    (first, _, first_out), (second, _, second_out), (third, _, third_out) = exported
+    case.segment([case.row(0xF, (case.flow(first),) * 4), case.row(1, (case.flow(second), 0, 0, 0)), case.row(),
+                  case.row(1, (case.flow(first_out), 0, 0, 0)), case.row(2, (0, case.flow(second_out), 0, 0))])
+    assert case.model.counters[hm.REG_EXPORT_SENT] == sent + 1
+    case.write(hm.REG_THRESHOLD, top)
+    case.segment([case.row(0xF, (case.flow(third),) * 4), case.row(), case.row(8, (0, 0, 0, case.flow(third_out)))])
+    assert case.model.counters[hm.REG_EXPORT_SENT] == sent + 1
+    for _, rows, _ in exported:
+        entries += [(stage, rows[stage]) for stage in range(1, hm.STAGES + 1)]
+
+    case.message("long run")
+    case.hold(case.row(0xF, (flow,) * 4), 2000)
+    read_entries(case, entries)
+    case.read_counters()
+
+    # The next epoch halves the saturated rows once.
+    case.message("next epoch")
+    timed = Timed(case)
+    start = timed.start_timer()
+    timed.until(start + EPOCH_CYCLES + AFTER_WALK)
+    timed.write(hm.REG_EPOCH_PERIOD, 0)
+    timed.finish()
+    read_entries(case, entries)
+
+    # Saturate again under stamp 1, and export a saturated count.
+    case.message("stamp 1")
+    case.write(hm.REG_THRESHOLD, top - 1)
+    again, again_rows = place.flow({1: place.index(1)}, fresh=range(2, hm.STAGES + 1))
+    again_out, _ = place.flow({1: again_rows[1]})
+    case.preload(1, again_rows[1], hm.digest(again), top - 1, 1)
+    for stage in range(2, hm.STAGES + 1):
+        case.preload(stage, again_rows[stage], place.other_digest({hm.digest(again)}), top, 1)
+    case.segment([case.row(0xF, (case.flow(again),) * 4), case.row(0xF, (flow,) * 4), case.row(),
+                  case.row(1, (case.flow(again_out), 0, 0, 0))])
+    assert case.model.counters[hm.REG_EXPORT_SENT] == sent + 2
+    read_entries(case, [(1, merged_rows[1])] + [(stage, again_rows[stage]) for stage in range(1, hm.STAGES + 1)])
+    case.read_counters()
+    return case
+
+
+def case_aging_timer():
+    case = Case("aging_timer", 305)
+    keys = case.distinct_keys(hm.STAGES)
+    case.start(keys, hm.AGED_MAX)
+    model = case.model
+
+    case.message("fields")
+    case.read(hm.REG_EPOCH_PERIOD)
+    for value in (1, 7, 0xFC000005):
+        case.write(hm.REG_EPOCH_PERIOD, value)
+        case.read(hm.REG_EPOCH_PERIOD)
+        case.read(hm.REG_STATUS)
+    case.write(hm.REG_STATUS, hm.STATUS_PERIOD_REFUSED)
+    case.read(hm.REG_STATUS)
+    case.write(hm.REG_EPOCH_PERIOD, 0xFF000000)
+    case.read(hm.REG_EPOCH_PERIOD)
+
+    # The timer runs while the table is disabled. The epoch is read 150 cycles before and 60 cycles
+    # after each advance, outside the window in which the advance can fall.
+    case.message("shortest period, disabled")
+    case.write(hm.REG_CTRL, 0)
+    timed = Timed(case)
+    start = timed.start_timer(0xAB000000 | hm.PERIOD_MIN)
+    for epochs in range(1, 6):
+        advance = start + epochs * EPOCH_CYCLES
+        timed.until(advance - 150)
+        timed.read(hm.REG_EPOCH_PERIOD)
+        timed.until(advance + 60)
+        timed.read(hm.REG_EPOCH_PERIOD)
+        if epochs == 2:
+            timed.until(advance + 1000)
+            timed.write(hm.REG_EPOCH_PERIOD, 5)
+            timed.read(hm.REG_STATUS)
+            timed.write(hm.REG_STATUS, hm.STATUS_PERIOD_REFUSED)
+    assert model.epoch == 1
+
+    # units of 256 cycles
+    case.message("period 9")
+    timed.until(start + 5 * EPOCH_CYCLES + 500)
+    start = timed.start_timer(hm.PERIOD_MIN + 1)
+    period = (hm.PERIOD_MIN + 1) * hm.PRESCALE
+    for epochs in (1, 2):
+        timed.until(start + epochs * period - 150)
+        timed.read(hm.REG_EPOCH_PERIOD)
+        timed.until(start + epochs * period + 60)
+        timed.read(hm.REG_EPOCH_PERIOD)
+
+    # A write of the same period restarts the count.
+    case.message("restart")
+    timed.until(start + 2 * period + 1500)
+    restart = timed.start_timer(hm.PERIOD_MIN + 1)
+    timed.until(start + 3 * period + 60)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.until(restart + period - 150)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.until(restart + period + 60)
+    timed.read(hm.REG_EPOCH_PERIOD)
+
+    case.message("stopped")
+    timed.until(restart + period + 600)
+    timed.write(hm.REG_EPOCH_PERIOD, 0)
+    timed.idle(3 * EPOCH_CYCLES)
+    timed.read(hm.REG_EPOCH_PERIOD)
+
+    # The longest period is taken and does not advance within the run.
+    case.message("longest period")
+    start = timed.start_timer((1 << hm.PERIOD_BITS) - 1)
+    timed.idle(4 * EPOCH_CYCLES)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    start = timed.start_timer(hm.PERIOD_MIN)
+    timed.until(start + EPOCH_CYCLES - 150)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.until(start + EPOCH_CYCLES + 60)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.until(start + EPOCH_CYCLES + AFTER_WALK)
+    timed.write(hm.REG_EPOCH_PERIOD, 0)
+    timed.finish()
+    case.read(hm.REG_EPOCH_PERIOD)
+    case.read(hm.REG_STATUS)
+    case.read_counters()
+    return case
+
+
+def case_aging_reset():
+    case = Case("aging_reset", 306)
+    keys = case.distinct_keys(hm.STAGES, row_bits=3)
+    case.start(keys, hm.AGED_MAX)
+    place = Placer(case, keys)
+    pool = case.skewed_pool(400)
+    weights = Case.zipf_weights(len(pool))
+    model = case.model
+
+    # reg_rst_n alone in mid-epoch and during a walk: the timer, the epoch and the walk carry on. One
+    # flow on every cycle for 800 cycles inside the walk loses 100 times, whatever the walk's phase.
+    case.message("register reset")
+    key, _ = place.flow({}, fresh=(1, 2))
+    flow = case.flow(key)
+    timed = Timed(case)
+    start = timed.start_timer()
+    advance = start + EPOCH_CYCLES
+    timed.write(hm.REG_EPOCH_PERIOD, 3)
+    timed.until(advance + 100)
+    losses = model.lane_losses[0]
+    timed.feed([case.row(1, (flow, 0, 0, 0)) for _ in range(800)])
+    timed.reg_reset()
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.read(hm.REG_STATUS)
+    timed.drain()
+    timed.idle(8, keep=True)
+    assert model.lane_losses[0] - losses == 800 // hm.AGING_SPACING
+    timed.read(hm.stage_counter_address(1, hm.STAGE_LANE_LOSSES))
+    timed.until(advance + EPOCH_CYCLES - 150)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.until(advance + EPOCH_CYCLES + 60)
+    timed.read(hm.REG_EPOCH_PERIOD)
+
+    # reg_rst_n during writes of the period. Either outcome leaves the epoch alone, because every
+    # write of 8 restarts the count well before an advance falls due.
+    case.message("register reset in a period write")
+    timed.until(advance + EPOCH_CYCLES + 400)
+    for offset in range(0, 14, 2):
+        timed.start_timer()
+        snap = case.cycle
+        case.op(OP_AT, 0, snap)
+        case.op(OP_SNAP, hm.REG_EPOCH_PERIOD, epoch_word(model), ALL_ONES)
+        case.op(OP_REQUEST, hm.REG_EPOCH_PERIOD, 0, 1)
+        case.op(OP_WAIT_REG, offset)
+        case.op(OP_REG_RESET)
+        case.op(OP_READ_EITHER, hm.REG_EPOCH_PERIOD, epoch_word(model) & ~((1 << hm.PERIOD_BITS) - 1))
+        case.accesses += 3
+        timed.idle(4 * TIMED_SPACING, keep=True)
+    start = timed.start_timer()
+    epoch = model.epoch
+
+    # rst_n alone in mid-epoch and in a walk: the timer stops and the clear zeroes every row.
+    case.message("core reset")
+    advance = start + EPOCH_CYCLES
+    timed.until(advance + 100)
+    timed.feed(case.traffic_rows(300, pool, weights))
+    timed.drain()
+    held = [(stage + 1, index) for stage in range(hm.STAGES) for index, entry in enumerate(model.banks[stage])
+            if entry & hm.AGED_MAX]
+    fall = case.cycle + 40
+    rise = fall + 8
+    traffic = case.traffic_rows(rise + 11 - case.cycle, pool, weights)
+    timed.feed(reset_rows(traffic, case.cycle, fall, rise))
+    timed.until(rise + 3)
+    request = timed.request(hm.REG_EPOCH_PERIOD, write=False)
+    timed.idle(200, keep=True)
+    assert model.period == 0 and model.epoch == 0
+    timed.complete(request, 0, ALL_ONES, deadline=CLEAR_DEADLINE)
+    timed.idle(60, keep=True)
+    timed.read(hm.REG_STATUS)
+    timed.idle(2 * EPOCH_CYCLES)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.finish()
+    assert epoch != 0
+    read_entries(case, sorted(case.rng.sample(held, 12)))
+    case.read_counters()
+
+    # rst_n during a write of the period, which is performed once after the reset and its clear.
+    case.message("core reset in a period write")
+    case.start(keys, hm.AGED_MAX)
+    timed = Timed(case)
+    timed.idle(8)
+    request = timed.request(hm.REG_EPOCH_PERIOD, hm.PERIOD_MIN)
+    fall = case.cycle + 6
+    rise = fall + 8
+    timed.feed(reset_rows([case.row() for _ in range(rise + 11 - case.cycle)], case.cycle, fall, rise))
+    timed.drain()
+    timed.until(rise + 150)
+    case.model.reg_write(hm.REG_EPOCH_PERIOD, hm.PERIOD_MIN)
+    start = case.cycle
+    timed.idle(100, keep=True)
+    timed.complete(request, deadline=rise + 240 - request)
+    timed.idle(60, keep=True)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.read(hm.REG_STATUS)
+    timed.until(start + EPOCH_CYCLES - 300)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.until(start + EPOCH_CYCLES + 300)
+    timed.read(hm.REG_EPOCH_PERIOD)
+    timed.until(start + EPOCH_CYCLES + AFTER_WALK + 150)
+    timed.write(hm.REG_EPOCH_PERIOD, 0)
+    timed.finish()
+
+    case.message("traffic after")
+    case.start(keys, 0)
+    case.segment(case.traffic_rows(300, pool, weights, ready_probability=0.85))
+    case.read_counters()
+    case.read_rows(2)
+    return case
+
+
+
 CASES = {
     "workload": case_workload,
     "latency": case_latency,
@@ -1410,6 +2190,12 @@
     "random_1": lambda: case_random(1),
     "random_2": lambda: case_random(2),
     "saturate": case_saturate,
+    "aging_age": case_aging_age,
+    "aging_repeat": case_aging_repeat,
+    "aging_walk": case_aging_walk,
+    "aging_saturate": case_aging_saturate,
+    "aging_timer": case_aging_timer,
+    "aging_reset": case_aging_reset,
 }
 
 
diff -u a/tb/hht_tb.sv b/tb/hht_tb.sv
--- a/tb/hht_tb.sv
+++ b/tb/hht_tb.sv
@@ -42,6 +42,12 @@
   localparam logic [7:0] OP_MESSAGE_PART = 8'h1A;
   localparam logic [7:0] OP_SEGMENT_HOLD = 8'h1B;
   localparam logic [7:0] OP_PRELOAD = 8'h1C;
+  localparam logic [7:0] OP_SEGMENT_HOLD_BACKGROUND = 8'h1D;
+  localparam logic [7:0] OP_AT = 8'h1E;
+  localparam logic [7:0] OP_DEADLINE = 8'h1F;
+  localparam logic [7:0] OP_MATCH_READ = 8'h20;
+  localparam logic [7:0] OP_MATCH_ENTRY = 8'h21;
+  localparam logic [7:0] OP_MATCH_CHECK = 8'h22;
 
   // register map
   localparam logic [11:0] REG_STAGES = 12'h004;
@@ -55,6 +61,7 @@
   localparam int STAGE_LANE_LOSSES = 'h11;
   localparam int STAGE_CLEAR_DROPS = 'h12;
   localparam int CLEAR_WORDS = 25;
+  localparam int MATCH_WORDS = 64;
 
   // ports
   logic clk = 1'b0;
@@ -105,6 +112,8 @@
   logic [63:0] extra [EXTRA_DEPTH];
 
   string test_name = "workload";
+  // The aging revision's cases are written into its build copy.
+  string case_folder = "build/aging/src/tests/cases/";
   string case_name;
   int seed = 1;
   real period_ns = 0.943;
@@ -137,6 +146,8 @@
   int race_count = 0;
   real watchdog_ns = 0.0;
   int race_index = 0;
+  logic [31:0] match_words [MATCH_WORDS];
+  int match_count = 0;
 
   task automatic fail(string text);
     errors++;
@@ -438,6 +449,54 @@
     if (!found) fail("counters after the clear match no start of the clear that the model allows");
   endtask
 
+  // Reads whose values depend on the cycle in which an earlier write was performed are matched
+  // against one case for each cycle that the write's request and acknowledge allow.
+  task automatic match_read(logic [11:0] address);
+    logic [31:0] rdata;
+    reg_read(address, rdata);
+    if (match_count < MATCH_WORDS) match_words[match_count] = rdata;
+    match_count++;
+  endtask
+
+  task automatic match_check(int unsigned base);
+    int unsigned candidates;
+    int unsigned words;
+    int unsigned position;
+    int found = -1;
+    int closest = 0;
+    int closest_misses = MATCH_WORDS + 1;
+    candidates = extra[base][63:32];
+    words = extra[base][31:0];
+    if (words != match_count || words > MATCH_WORDS) begin
+      fail($sformatf("%0d reads to match, the case has %0d", match_count, words));
+      match_count = 0;
+      return;
+    end
+    for (int candidate = 0; candidate < int'(candidates) && found < 0; candidate++) begin
+      int misses = 0;
+      position = base + 1 + candidate * (words + 1);
+      for (int word = 0; word < int'(words); word++)
+        if (extra[position + 1 + word][31:0] !== match_words[word]) misses++;
+      if (misses == 0) found = candidate;
+      if (misses < closest_misses) begin
+        closest = candidate;
+        closest_misses = misses;
+      end
+    end
+    if (found >= 0) begin
+      position = base + 1 + found * (words + 1);
+      $display("hht_tb: %0d reads match the case in which the write was performed %0d cycles after its request",
+               words, extra[position][31:0]);
+    end else begin
+      position = base + 1 + closest * (words + 1);
+      fail($sformatf("%0d reads match none of the %0d cases that the write's timing allows", words, candidates));
+      for (int word = 0; word < int'(words); word++)
+        $display("hht_tb:   read %0d gave %h, closest case (write at +%0d) expects %h", word, match_words[word],
+                 extra[position][31:0], extra[position + 1 + word][31:0]);
+    end
+    match_count = 0;
+  endtask
+
   // Preload a row of a bank's SRAM model. The count that saturates the table needs 2^24 updates of
   // one flow, far more than a bench run can send. The bench keeps to the ports and only posts the
   // request here. The module that tb/preload/hht_preload.sv binds into the bench writes the row and
@@ -483,14 +542,14 @@
         OP_END: return;
         OP_WRITE: reg_access(1'b1, a[11:0], b, rdata);
         OP_READ: reg_read_check(a[11:0], b, c[31:0]);
-        OP_SEGMENT, OP_SEGMENT_BACKGROUND, OP_SEGMENT_HOLD: begin
+        OP_SEGMENT, OP_SEGMENT_BACKGROUND, OP_SEGMENT_HOLD, OP_SEGMENT_HOLD_BACKGROUND: begin
           if (seg_on) @(negedge clk);
           if (b != cur_m) fail($sformatf("segment starts at %0d, bench is at %0d", b, cur_m));
           seg_end = b + c[31:0];
-          seg_hold = op == OP_SEGMENT_HOLD;
+          seg_hold = op == OP_SEGMENT_HOLD || op == OP_SEGMENT_HOLD_BACKGROUND;
           seg_on = 1'b1;
           reg_edge = 1'b0;
-          if (op != OP_SEGMENT_BACKGROUND) wait (!seg_on);
+          if (op == OP_SEGMENT || op == OP_SEGMENT_HOLD) wait (!seg_on);
         end
         OP_SEGMENT_WAIT: begin
           wait (!seg_on);
@@ -558,6 +617,21 @@
         end
         OP_CLEAR_CHECK: clear_check();
         OP_PRELOAD: preload(a[13:0], c);
+        OP_AT: begin
+          if (cur_m > b) fail($sformatf("step planned for cycle %0d starts at cycle %0d", b, cur_m));
+          wait (cur_m >= b);
+          reg_edge = 1'b0;
+        end
+        OP_DEADLINE: begin
+          if (ack_m > b) fail($sformatf("access acknowledged in cycle %0d, after cycle %0d that the case allows", ack_m, b));
+        end
+        OP_MATCH_READ: match_read(a[11:0]);
+        OP_MATCH_ENTRY: begin
+          reg_access(1'b1, REG_TABLE_ADDR, 32'(a[13:0]), rdata);
+          match_read(REG_TABLE_LO);
+          match_read(REG_TABLE_HI);
+        end
+        OP_MATCH_CHECK: match_check(b);
         OP_WATCHDOG: begin
           watchdog_ns = real'(c);
           fork
@@ -580,15 +654,16 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_folder));
     // Icarus gives an empty string from a conditional operator on strings.
     if (test_name == "random") case_name = $sformatf("random_%0d", seed);
     else case_name = test_name;
     $display("hht_tb: case %s, clk %0.3f ns, reg_clk %0.1f ns", case_name, period_ns, REG_PERIOD_NS);
-    $readmemh({"tests/cases/", case_name, ".prog.hex"}, prog);
-    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/", case_name, ".flows.hex"}, flows);
-    $readmemh({"tests/cases/", case_name, ".offers.hex"}, offers);
-    $readmemh({"tests/cases/", case_name, ".extra.hex"}, extra);
+    $readmemh({case_folder, case_name, ".prog.hex"}, prog);
+    $readmemh({case_folder, case_name, ".stim.hex"}, stim);
+    $readmemh({case_folder, case_name, ".flows.hex"}, flows);
+    $readmemh({case_folder, case_name, ".offers.hex"}, offers);
+    $readmemh({case_folder, case_name, ".extra.hex"}, extra);
     if (prog[0][127:120] !== OP_WATCHDOG) begin
       $display("hht_tb: no case %s", case_name);
       $display("BENCH FAIL");
