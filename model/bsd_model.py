# ============================================================================
# bsd_model.py  Cycle reference model of the band-scan detector
# ============================================================================

import numpy as np

# ---- sizes
NUM_HYP = 2
NUM_PROBES = 16
NUM_LANES = 8
NUM_INPUTS = 4
NUM_RECORDS = 256
NUM_TAPS = 25
FILL_COUNT = 160
HIT_COUNT = 512
FIFO_DEPTH = 4

# ---- latencies
PEAK_LATENCY = 10
PEAK_HOLDOFF = 32
TRACK_LATENCY = 17
ESTIMATE_LATENCY = 60
SLOT_LATENCY = 4
READ_LATENCY = 2

# ---- frame constants
SOF_SIGNS = "----++++-+++-++--+--+-++-"
FRAME_LENGTHS = [32490, 33282, 21690, 22194, 16290, 16686, 13050, 13338,
                 8190, 8370, 5490, 5598, 4140, 4212, 3330, 3402]
PILOT_BLOCKS = {1: 22, 3: 14, 5: 11, 7: 8, 9: 5, 11: 3, 13: 2, 15: 2}
INTERVAL_LIMIT = 1 << 20

# ---- flag unit, PLS pairs 2 to 11
PAIR_WEIGHTS = "+---+--+++"
FIRST_PAIR = 2
FLAG_END = 25
FLAG_WIDTH = 12
PRODUCT_STAGE = 2
PLAIN, PILOTS, UNKNOWN = 0, 1, None

# ---- estimator and slot constants
CORDIC_STEPS = [512, 302, 160, 81, 41, 20, 10, 5]
SLOT_FACTOR = [{2: 64, 3: 43, 4: 32, 5: 26, 6: 21},
               {2: 43, 3: 28, 4: 21, 5: 17, 6: 14}]
ROLLOFF_FACTOR = [269, 282, 294, 307, 320, 346, 346, 346]

MASK32 = 0xFFFFFFFF


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def tap_signs():
    signs = [1 if mark == "+" else -1 for mark in SOF_SIGNS]
    return [signs[NUM_TAPS - 1 - k] for k in range(NUM_TAPS)]


def pilot_start(block):
    return 90 + 1440 * (block + 1) + 36 * block


# ---- scrambling of the PLFRAME (EN 302 307-1, section 5.5.4, code n = 0)
SCRAMBLE_LENGTH = 66420
SCRAMBLE_SHIFT = 131072
_scramble = []


def scramble_phases():
    """R(i) for i = 0 to 66419, counted from the first symbol after the
    PLHEADER: each symbol is sent times j^R(i)."""
    if not _scramble:
        count = SCRAMBLE_LENGTH + SCRAMBLE_SHIFT
        x = [0] * (count + 18)
        y = [0] * (count + 18)
        x[0] = 1
        y[:18] = [1] * 18
        for i in range(count):
            x[i + 18] = x[i + 7] ^ x[i]
            y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
        z = np.array(x[:count], dtype=np.int64) ^ np.array(y[:count],
                                                           dtype=np.int64)
        _scramble.append(2 * z[SCRAMBLE_SHIFT:] + z[:SCRAMBLE_LENGTH])
    return _scramble[0]


def pilot_index(block):
    """Scrambling index i of the first symbol of pilot block j."""
    return pilot_start(block) - 90


def turn_back(product_i, product_q, turn):
    """Products times j^-turn, turn 0 to 3 per element."""
    turned_i = np.select([turn == 0, turn == 1, turn == 2],
                         [product_i, product_q, -product_i], -product_q)
    turned_q = np.select([turn == 0, turn == 1, turn == 2],
                         [product_q, -product_i, -product_q], product_i)
    return turned_i, turned_q


# ============================================================================
# Configuration
# ============================================================================

class Config:
    def __init__(self, rate_mode=0, spacing=(2, 3), threshold=12,
                 enable=0, record=None, center=None, rolloff=0, lead=256,
                 time_start=0):
        self.rate_mode = rate_mode & 1
        self.spacing_raw = list(spacing)
        self.threshold = threshold & 0xF
        self.enable = enable & 0xFFFF
        self.record = list(record) if record else [0] * NUM_PROBES
        self.center = list(center) if center else [0] * NUM_PROBES
        self.rolloff = rolloff & 0xFFF
        self.lead = lead & 0xFFFF
        self.time_start = time_start & MASK32

    @property
    def step(self):
        return 3 if self.rate_mode else 2

    @property
    def spacing_word(self):
        word = 0
        for h, value in enumerate(self.spacing_raw):
            word |= (value & 7) << (3 * h)
        return word

    def spacing(self, h):
        value = self.spacing_raw[h] & 7
        return value if 2 <= value <= 6 else 2

    def enabled(self, probe):
        return (self.enable >> probe) & 1

    def rolloff_code(self, rf_input):
        return (self.rolloff >> (3 * rf_input)) & 7

    def driven_time(self, cycle):
        return (self.time_start + self.step * cycle) & MASK32

    def lane_time(self, cycle):
        # register at the lane pin, so one cycle behind the driven value
        return self.driven_time(cycle - 1)


# ============================================================================
# Probe datapath
# ============================================================================

def sat3(value):
    return np.clip((value + 16) >> 5, -4, 3)


def probe_datapath(config, valid, i_data, q_data):
    """Per cycle: hit, magnitude, correlation and product of each spacing."""
    num_cycles = len(valid)
    cycles = np.nonzero(valid)[0]
    count = len(cycles)

    # input cut
    a = (i_data[cycles].astype(np.int64)) >> 4
    b = (q_data[cycles].astype(np.int64)) >> 4

    signs = tap_signs()
    result = []
    for h in range(NUM_HYP):
        spacing = config.spacing(h)

        # differential product
        c = np.zeros(count, dtype=np.int64)
        d = np.zeros(count, dtype=np.int64)
        c[spacing:] = a[:count - spacing]
        d[spacing:] = b[:count - spacing]
        product_i = sat3(a * c + b * d)
        product_q = sat3(b * c - a * d)

        # correlation over the history
        correlation_i = np.zeros(count, dtype=np.int64)
        correlation_q = np.zeros(count, dtype=np.int64)
        for k in range(NUM_TAPS):
            shift = k * spacing
            if shift >= count:
                continue
            correlation_i[shift:] += signs[k] * product_q[:count - shift]
            correlation_q[shift:] -= signs[k] * product_i[:count - shift]
        magnitude = np.abs(correlation_i) + np.abs(correlation_q)

        # noise floor and hit
        hit = np.zeros(count, dtype=bool)
        floor = 0
        threshold = config.threshold
        magnitude_list = magnitude.tolist()
        for n in range(FILL_COUNT - 1, count):
            value = magnitude_list[n]
            if n >= HIT_COUNT - 1 and 256 * value > threshold * floor:
                hit[n] = True
            floor = min(floor + value - (floor >> 6), 65535)

        # back to the cycle axis
        outputs = {}
        for name, data in (("hit", hit), ("magnitude", magnitude),
                           ("correlation_i", correlation_i),
                           ("correlation_q", correlation_q),
                           ("product_i", product_i), ("product_q", product_q)):
            full = np.zeros(num_cycles, dtype=data.dtype)
            full[cycles] = data
            outputs[name] = full
        outputs["spacing"] = spacing
        result.append(outputs)
    return result


class Peak:
    def __init__(self, sample_cycle, hypothesis, spacing, correlation_i,
                 correlation_q, time, mode):
        self.mode = mode
        self.sample_cycle = sample_cycle
        self.hypothesis = hypothesis
        self.spacing = spacing
        self.correlation_i = correlation_i
        self.correlation_q = correlation_q
        self.time = time

    @property
    def event_cycle(self):
        return self.sample_cycle + PEAK_LATENCY


def pick_peaks(config, datapath):
    masked = np.stack([np.where(outputs["hit"], outputs["magnitude"], -1)
                       for outputs in datapath])
    best_hypothesis = np.argmax(masked, axis=0)
    best = np.maximum(masked.max(axis=0), 0)

    # local maximum, empty cycles count as 0
    previous = np.concatenate(([0], best[:-1]))
    following = np.concatenate((best[1:], [0]))
    candidates = np.nonzero((best > 0) & (best > previous) &
                            (best >= following))[0]

    peaks = []
    last = None
    for cycle in candidates.tolist():
        if last is not None and cycle <= last + PEAK_HOLDOFF:
            continue
        last = cycle
        h = int(best_hypothesis[cycle])
        time = config.driven_time(cycle + PEAK_LATENCY)
        peaks.append(Peak(cycle, h, datapath[h]["spacing"],
                          int(datapath[h]["correlation_i"][cycle]),
                          int(datapath[h]["correlation_q"][cycle]), time,
                          config.rate_mode))
    return peaks


# ============================================================================
# Estimator arithmetic
# ============================================================================

def cordic_angle(x, y):
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 2048
    for i, step_angle in enumerate(CORDIC_STEPS):
        if y > 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step_angle
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step_angle
    value = ((angle + 8) >> 4) & 0xFF
    return value - 256 if value & 0x80 else value


def symbol_rate(length, interval):
    return min((length << 17) // interval, 65535)


# ============================================================================
# Frame tracker and estimator
# ============================================================================

IDLE, ARMED, LOCKED = 0, 1, 2


class Report:
    def __init__(self, probe, **fields):
        self.probe = probe
        self.mode = fields["mode"]
        self.kind = fields["kind"]
        self.lost = 0
        self.length = fields["length"]
        self.spacing = fields["spacing"]
        self.angle = fields["angle"]
        self.rate = fields["rate"]
        self.interval = fields["interval"]
        self.time = fields["time"]
        self.record = fields["record"]
        self.center = fields["center"]
        self.cycle = fields["cycle"]

    def pack(self):
        return ((self.probe & 1)
                | (self.mode & 1) << 1
                | (self.kind & 1) << 2
                | (self.lost & 1) << 3
                | (self.length & 0xF) << 4
                | (self.spacing & 7) << 8
                | (self.angle & 0xFF) << 11
                | (self.rate & 0xFFFF) << 19
                | (self.interval & 0xFFFFF) << 35
                | (self.time & MASK32) << 55
                | (self.record & 0xFF) << 87
                | (self.center & 0xFFFF) << 95)


class ProbeChain:
    def __init__(self, config, probe, datapath, valid):
        self.config = config
        self.probe = probe
        self.datapath = datapath
        self.valid = valid
        self.num_cycles = len(valid)
        self.state = IDLE
        self.stored = None
        self.busy_until = -1
        self.locked_hypothesis = 0
        self.locked_length = 0
        self.expected = 0
        self.tolerance = 0
        self.last = 0
        self.misses = 0
        self.previous_rate = 0
        self.window = None
        self.counted = None
        self.flags = []
        self.events = []
        self.reports = []

    # tracker
    def expected_interval(self, k, spacing):
        return FRAME_LENGTHS[k] * spacing * self.config.step

    def search(self, interval, spacing, pilots=UNKNOWN):
        if interval >= INTERVAL_LIMIT:
            return None
        best_k, best_error = None, None
        for k in range(len(FRAME_LENGTHS)):
            if pilots is not UNKNOWN and k % 2 != pilots:
                continue
            error = abs(interval - self.expected_interval(k, spacing))
            if best_error is None or error < best_error:
                best_k, best_error = k, error
        if best_error <= self.expected_interval(best_k, spacing) >> 4:
            return best_k
        return None

    # flag unit
    def flag_sums(self, peak):
        """F_I and F_Q over PLS pairs 2 to 11 after the peak's SOF."""
        spacing = peak.spacing
        half = (spacing - 1) // 2
        first = peak.sample_cycle
        last = min(first + FLAG_END * spacing, self.num_cycles)

        # samples from t0 on, read only near the start of each odd symbol
        offset = np.arange(last - first)
        weight = np.zeros(len(offset), dtype=np.int64)
        for n, mark in enumerate(PAIR_WEIGHTS):
            middle = (2 + 2 * (FIRST_PAIR + n)) * spacing
            weight[np.abs(offset - middle) <= half] = 1 if mark == "+" else -1
        weight *= self.valid[first:last]

        data = self.datapath[peak.hypothesis]
        flag_i = int((weight * data["product_q"][first:last]).sum())
        flag_q = -int((weight * data["product_i"][first:last]).sum())
        return wrap_signed(flag_i, FLAG_WIDTH), wrap_signed(flag_q, FLAG_WIDTH)

    def pilot_flag(self, peak):
        flag_i, flag_q = self.flag_sums(peak)
        if abs(peak.correlation_i) >= abs(peak.correlation_q):
            flag, reference = flag_i, peak.correlation_i
        else:
            flag, reference = flag_q, peak.correlation_q
        if flag == 0 or reference == 0:
            return UNKNOWN
        return PILOTS if (flag > 0) != (reference > 0) else PLAIN

    def stored_flag(self, peak):
        # Read in the cycle in which the next peak arrives. The stored
        # peak's count must be the last one started and must have ended.
        stored = self.stored
        if stored is None or self.counted is not stored:
            return UNKNOWN
        step = self.config.step
        t0 = (stored.time - PEAK_LATENCY * step) & MASK32
        reached = signed32(peak.time - PRODUCT_STAGE * step - t0)
        if reached < FLAG_END * stored.spacing * step:
            return UNKNOWN
        return self.pilot_flag(stored)

    def miss_cycle(self):
        limit = (self.last + self.expected + self.tolerance) & MASK32
        distance = signed32(limit - self.config.lane_time(0))
        return distance // self.config.step + 1

    def run_misses(self, before):
        while self.state == LOCKED:
            cycle = self.miss_cycle()
            if cycle >= before:
                return
            self.last = (self.last + self.expected) & MASK32
            self.misses += 1
            if self.misses == 2:
                self.state = IDLE
                self.stored = None

    def lock(self, peak, k):
        self.state = LOCKED
        self.locked_hypothesis = peak.hypothesis
        self.locked_length = k
        self.expected = self.expected_interval(k, peak.spacing)
        self.tolerance = self.expected >> 4
        self.last = peak.time
        self.misses = 0

    def take_peak(self, peak):
        arrival = peak.event_cycle + 1
        if self.state == LOCKED:
            self.run_misses(arrival)

        # Every peak that reaches the tracker in IDLE or ARMED starts a new
        # count, which drops the running one.
        if self.state != LOCKED:
            pilots = self.stored_flag(peak)
            self.counted = peak

        if arrival <= self.busy_until:
            return
        if self.state == IDLE:
            self.stored = peak
            self.state = ARMED
        elif self.state == ARMED:
            if peak.hypothesis != self.stored.hypothesis:
                self.stored = peak
                return
            interval = (peak.time - self.stored.time) & MASK32
            self.busy_until = arrival + TRACK_LATENCY - 1
            self.flags.append((self.stored, pilots))
            k = self.search(interval, peak.spacing, pilots)
            if k is None:
                self.stored = peak
                return
            self.lock(peak, k)
            self.events.append((peak.event_cycle + TRACK_LATENCY, 0, peak,
                                k, interval))
        else:
            if peak.hypothesis != self.locked_hypothesis:
                return
            interval = (peak.time - self.last) & MASK32
            if abs(interval - self.expected) > self.tolerance:
                return
            k = self.locked_length
            self.last = peak.time
            self.misses = 0
            self.events.append((peak.event_cycle + TRACK_LATENCY, 1, peak,
                                k, interval))

    # estimator
    def pilot_window(self, block, interval, length, spacing):
        """Times of the products summed for one pilot block, in tu after t0."""
        symbol = pilot_start(block)
        low = (symbol - 25) * interval // length + spacing * self.config.step
        high = (symbol + 11) * interval // length
        return low, high

    def symbol_boundary(self, block, symbol, interval, length):
        """Time after t0 at which symbol m of pilot block j begins."""
        return (pilot_start(block) - 25 + symbol) * interval // length

    def pilot_sum(self, window, stop_cycle):
        start_cycle, hypothesis, t0, interval, length, spacing, k = window
        blocks = PILOT_BLOCKS.get(k, 0)
        if blocks == 0:
            return 0, 0, 0
        first = max(start_cycle - 2, 0)
        last = min(stop_cycle - 3, self.num_cycles)
        if last <= first:
            return 0, 0, 0
        data = self.datapath[hypothesis]
        cycles = np.arange(first, last)
        valid = self.valid[first:last]
        times = (self.config.time_start + self.config.step * cycles) & MASK32
        offset = (times - t0) & MASK32
        offset = np.where(offset >= 1 << 31, offset - (1 << 32), offset)
        product_i = data["product_i"][first:last]
        product_q = data["product_q"][first:last]
        phases = scramble_phases()
        total_i, total_q, added = 0, 0, 0
        for j in range(blocks):
            low, high = self.pilot_window(j, interval, length, spacing)
            inside = (offset >= low) & (offset < high) & valid
            if not inside.any():
                continue
            # symbol of each product's newer sample, 0 to 35
            bounds = [self.symbol_boundary(j, m, interval, length)
                      for m in range(1, 36)]
            symbol = np.searchsorted(bounds, offset[inside], side="right")
            index = pilot_index(j) + symbol
            turn = (phases[index] - phases[index - 1]) & 3
            turned_i, turned_q = turn_back(product_i[inside],
                                           product_q[inside], turn)
            total_i += int(turned_i.sum())
            total_q += int(turned_q.sum())
            added += int(inside.sum())
        return wrap16(total_i), wrap16(total_q), added

    def estimate(self):
        config = self.config
        for cycle, kind, peak, k, interval in self.events:
            length = FRAME_LENGTHS[k]
            new_rate = symbol_rate(length, interval)
            if kind == 0:
                rate = new_rate
                angle = cordic_angle(peak.correlation_i, peak.correlation_q)
            else:
                rate = (self.previous_rate + new_rate + 1) >> 1
                total_i, total_q, added = self.pilot_sum(self.window, cycle)
                if k % 2 == 0 or added == 0:
                    total_i, total_q = peak.correlation_i, peak.correlation_q
                angle = cordic_angle(total_i, total_q)
            self.previous_rate = rate
            t0 = (peak.time - PEAK_LATENCY * config.step) & MASK32
            self.window = (cycle, peak.hypothesis, t0, interval, length,
                           peak.spacing, k)
            self.reports.append(Report(
                self.probe & 1, mode=peak.mode, kind=kind, length=k,
                spacing=peak.spacing, angle=angle, rate=rate,
                interval=interval, time=peak.time,
                record=config.record[self.probe],
                center=config.center[self.probe],
                cycle=cycle + ESTIMATE_LATENCY))

    def run(self, peaks):
        for peak in peaks:
            self.take_peak(peak)
        if self.state == LOCKED:
            self.run_misses(self.num_cycles)
        self.estimate()


# ============================================================================
# Top
# ============================================================================

def slot_record(config, lane, report):
    rf_input = lane // 2
    center = (report.center + report.angle
              * SLOT_FACTOR[report.mode][report.spacing]) & 0xFFFF
    width = (report.rate * ROLLOFF_FACTOR[config.rolloff_code(rf_input)]) >> 9
    return ((report.rate & 0xFFFF)
            | (report.kind & 1) << 16
            | (report.mode & 1) << 17
            | (report.length & 0xF) << 18
            | (width & 0xFFFF) << 23
            | center << 39
            | (report.record & 0xFF) << 55
            | 1 << 63)


def due_time(config, report):
    step = 3 if report.mode else 2
    return (report.time + report.interval
            - (11 + 25 * report.spacing) * step - config.lead) & MASK32


class Result:
    def __init__(self):
        self.probe_reports = [[] for _ in range(NUM_PROBES)]
        self.lane_reports = [[] for _ in range(NUM_LANES)]
        self.top_reports = []
        self.table_writes = []
        self.table_reads = []
        self.commands = []
        self.dropped_reports = 0
        self.pending_reports = 0


def run(config, valid, i_data, q_data, commits=()):
    """Run one case on arrays indexed [cycle, probe].

    Every table pair swaps at each commit cycle. rt_ready is taken as high.
    """
    num_cycles = valid.shape[0]
    result = Result()

    # probe chains
    arrivals = [dict() for _ in range(NUM_LANES)]
    for probe in range(NUM_PROBES):
        if not config.enabled(probe):
            continue
        probe_valid = valid[:, probe].astype(bool)
        datapath = probe_datapath(config, probe_valid, i_data[:, probe],
                                  q_data[:, probe])
        peaks = pick_peaks(config, datapath)
        chain = ProbeChain(config, probe, datapath, probe_valid)
        chain.run(peaks)
        result.probe_reports[probe] = chain.reports
        for report in chain.reports:
            arrivals[probe // 2].setdefault(report.cycle, []).append(report)

    # lane packers and links
    fifo = [[] for _ in range(NUM_LANES)]
    lost_pending = [0] * NUM_LANES
    preferred = [0] * NUM_LANES
    ready = [1] * NUM_LANES
    buffer = [None] * NUM_LANES
    last_served = NUM_LANES - 1

    # tables and scheduler
    active = [[0] * NUM_RECORDS for _ in range(NUM_INPUTS)]
    shadow = [[0] * NUM_RECORDS for _ in range(NUM_INPUTS)]
    pending_writes = {}
    queue = [None] * NUM_PROBES
    pointer = 0
    busy_until = -1
    commit_cycles = set(commits)

    for cycle in range(num_cycles):
        # merge pass-on, from buffers filled before this edge
        passed = None
        for offset in range(1, NUM_LANES + 1):
            lane = (last_served + offset) % NUM_LANES
            if buffer[lane] is not None:
                passed = (lane, buffer[lane])
                buffer[lane] = None
                last_served = lane
                break

        # link transfers
        for lane in range(NUM_LANES):
            if fifo[lane] and fifo[lane][0][0] < cycle and ready[lane]:
                _, report = fifo[lane].pop(0)
                buffer[lane] = report
                result.lane_reports[lane].append(report.pack())
        ready = [1 if buffer[lane] is None else 0 for lane in range(NUM_LANES)]

        # packer writes, taking turns when both probes report together
        for lane in range(NUM_LANES):
            incoming = arrivals[lane].get(cycle)
            if not incoming:
                continue
            if len(incoming) == 2:
                incoming = sorted(incoming,
                                  key=lambda r: r.probe != preferred[lane])
                preferred[lane] = 1 - preferred[lane]
            occupancy = len(fifo[lane])
            for report in incoming:
                if occupancy >= FIFO_DEPTH:
                    lost_pending[lane] = 1
                    result.dropped_reports += 1
                    continue
                report.lost = lost_pending[lane]
                lost_pending[lane] = 0
                fifo[lane].append((cycle, report))
                occupancy += 1

        # slot sizing
        if passed is not None:
            lane, report = passed
            result.top_reports.append((lane, report.pack()))
            pending_writes[cycle + SLOT_LATENCY] = (lane, report)

        # scheduler visit, reads the active table before this edge's writes
        if cycle > busy_until:
            entry = queue[pointer]
            now = config.driven_time(cycle)
            if entry is not None and signed32(now - entry[0]) >= 0:
                due, rf_input, record = entry
                queue[pointer] = None
                word = active[rf_input][record]
                result.table_reads.append((cycle, pointer, rf_input, record))
                busy_until = cycle + READ_LATENCY
                if word >> 63:
                    busy_until += 1
                    result.commands.append((cycle + READ_LATENCY + 1, word,
                                            due, pointer))
            pointer = (pointer + 1) % NUM_PROBES

        # table and queue writes, then the swap
        write = pending_writes.pop(cycle, None)
        if write is not None:
            lane, report = write
            rf_input = lane // 2
            record = slot_record(config, lane, report)
            shadow[rf_input][report.record] = record
            probe = 2 * lane + report.probe
            queue[probe] = (due_time(config, report), rf_input, report.record)
            result.table_writes.append((cycle, rf_input, report.record,
                                        record))
        if cycle in commit_cycles:
            for rf_input in range(NUM_INPUTS):
                active[rf_input], shadow[rf_input] = \
                    shadow[rf_input], list(shadow[rf_input])

    result.pending_reports = (sum(len(entries) for entries in fifo)
                              + sum(1 for entry in buffer if entry is not None)
                              + len(pending_writes))
    return result
