CHANNELS = 64
WINDOW = 48
RING = 192
RECORDS = 8
CAPTURING_RECORDS = 4
PATTERNS = 4
TEMPLATE_WORDS = 16

# Catmull-Rom weights in 1/1024, rows f = 0..7, taps m = -1..2
WEIGHTS = (
    (0, 1024, 0, 0),
    (-49, 987, 93, -7),
    (-72, 888, 232, -24),
    (-75, 745, 399, -45),
    (-64, 576, 576, -64),
    (-45, 399, 745, -75),
    (-24, 232, 888, -72),
    (-7, 93, 987, -49),
)

IDENTITY_BASE = 0x0A510000
CONTROL_RESET = 0x47
THRESHOLD_RESET = 0xFFFFFFFF
COUNTER_MAX = 0xFFFF

REG_IDENTITY = 0x000
REG_CONTROL = 0x004
REG_COMMAND = 0x008
REG_STATUS = 0x00C
REG_THRESHOLD = (0x010, 0x014, 0x018, 0x01C)
REG_EVENT_STATUS = 0x020
REG_INTERRUPT_MASK = 0x024
REG_FAIL_FLAGS_LOW = 0x030
REG_FAIL_FLAGS_HIGH = 0x034
REG_WINDOW_COUNT = 0x040
REG_FAIL_COUNT = 0x044
REG_TAG_DROP_COUNT = 0x048
REG_OVERRUN_COUNT = 0x04C
REG_PARITY_COUNT = 0x050

STATUS_WINDOW_FAIL = 1 << 0
STATUS_TAG_DROP = 1 << 1
STATUS_OVERRUN = 1 << 2
STATUS_PARITY = 1 << 3


# ARITHMETIC HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(index):
    return max(0, min(WINDOW - 1, index))


# LANE ARITHMETIC

def correlate(x, template):
    t = [value >> 4 for value in template]
    sums = []
    for lag in (-1, 0, 1):
        sums.append(sum(x[n] * t[clamp(n + lag)] for n in range(WINDOW)))
    return tuple(sums)


def fit_shift(sums):
    c_minus, c_zero, c_plus = sums
    num = c_minus - c_plus
    den = 2 * c_zero - c_minus - c_plus
    if den <= 0:
        return 0
    q = min(8, (8 * abs(num) + den) // (2 * den))
    return -q if num > 0 else q


def align(template, shift):
    whole = shift >> 3
    fraction = shift % 8
    weights = WEIGHTS[fraction]
    aligned = []
    for n in range(WINDOW):
        acc = 0
        for m in range(-1, 3):
            acc += weights[m + 1] * template[clamp(n + whole + m)]
        aligned.append((acc + 512) >> 10)
    return aligned


def update_template(x, template, shift_k):
    return [t + (((xv << 4) - t) >> shift_k) for xv, t in zip(x, template)]


def process_window(x, template, shift_k, threshold, update_enable):
    """Return (residuals, fail, new template, details) for one window."""
    assert len(x) == WINDOW and len(template) == WINDOW
    assert 2 <= shift_k <= 6
    sums = correlate(x, template)
    shift = fit_shift(sums)
    aligned = align(template, shift)
    residuals = [sat16(xv - ((a + 8) >> 4)) for xv, a in zip(x, aligned)]
    energy = sum(r * r for r in residuals)
    fail = (energy >> 4) > (threshold & 0xFFFFFFFF)
    if update_enable:
        new_template = update_template(x, template, shift_k)
    else:
        new_template = list(template)
    details = {"sums": sums, "shift": shift, "energy": energy}
    return residuals, fail, new_template, details


def residual_word(residual, channel, index, pattern, fail):
    word = residual & 0xFFFF
    word |= (channel & 0x3F) << 16
    word |= (index & 0x3F) << 22
    word |= (pattern & 0x3) << 28
    if index == WINDOW - 1:
        word |= 1 << 30
        if fail:
            word |= 1 << 31
    return word


# TEMPLATE STORAGE

def template_parity(data60):
    parity = 0
    for i in range(4):
        bit = 0
        for j in range(i, 60, 4):
            bit ^= (data60 >> j) & 1
        parity |= bit << i
    return parity


def template_word(samples3):
    data = 0
    for i, sample in enumerate(samples3):
        data |= (sample & 0xFFFFF) << (20 * i)
    return data | (template_parity(data) << 60)


def template_address(channel, pattern, word):
    return ((channel >> 3) << 6) | (pattern << 4) | word


def capture_location(channel, position):
    ring_word = position // 4
    return ring_word % 6, (channel << 3) | (ring_word // 6), position % 4


# BLOCK MODEL

class Record:
    def __init__(self):
        self.state = "free"
        self.pattern = 0
        self.start = [0] * CHANNELS
        self.remaining = [0] * CHANNELS
        self.captured = [False] * CHANNELS
        self.pending = [False] * CHANNELS
        self.age = 0


class ArtifactSubtractor:
    """Transaction model: samples, tags, window processing and registers.

    Lanes are not timed. process() hands every pending window to its lane in
    scheduler order and finishes it at once, so the caller decides when the
    lanes have caught up with the capture.
    """

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.ring = [[0] * RING for _ in range(CHANNELS)]
        self.write_position = [0] * CHANNELS
        self.records = [Record() for _ in range(RECORDS)]
        self.age_counter = 0
        self.templates = [[[0] * WINDOW for _ in range(PATTERNS)]
                          for _ in range(CHANNELS)]
        self.control = CONTROL_RESET
        self.thresholds = [THRESHOLD_RESET] * PATTERNS
        self.event_status = 0
        self.interrupt_mask = 0
        self.fail_flags = 0
        self.counters = {"window": 0, "fail": 0, "tag_drop": 0,
                         "overrun": 0, "parity": 0}
        self.init_busy = False
        self.bist_busy = False

    # CONTROL FIELDS

    @property
    def capture_enable(self):
        return bool(self.control & 1)

    @property
    def update_enable(self):
        return bool(self.control & 2)

    @property
    def inhibit_enable(self):
        return bool(self.control & 4)

    @property
    def ema_shift(self):
        return (self.control >> 4) & 7

    @property
    def stim_inhibit(self):
        unit_busy = self.init_busy or self.bist_busy
        return self.inhibit_enable and (self.fail_flags != 0 or unit_busy)

    @property
    def irq(self):
        return (self.event_status & self.interrupt_mask) != 0

    def _count(self, name):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)

    # CAPTURE

    def sample(self, channel, value):
        """Accept one sample word, as in a cycle with sample_valid high."""
        if self.bist_busy:
            return
        position = self.write_position[channel]
        self._check_overrun(channel, position)
        self.ring[channel][position] = to_signed(value, 16)
        self.write_position[channel] = (position + 1) % RING
        for record in self.records:
            if record.state != "capturing" or record.captured[channel]:
                continue
            record.remaining[channel] -= 1
            if record.remaining[channel] == 0:
                record.captured[channel] = True
                record.pending[channel] = True
                if all(record.captured):
                    record.state = "waiting"

    def _window_positions(self, record, channel):
        return {(record.start[channel] + n) % RING for n in range(WINDOW)}

    def _check_overrun(self, channel, position):
        for record in self.records:
            if record.state == "free" or not record.pending[channel]:
                continue
            if position in self._window_positions(record, channel):
                record.pending[channel] = False
                self._count("overrun")
                self.event_status |= STATUS_OVERRUN
                self._release(record)

    def capturing_count(self):
        return sum(record.state == "capturing" for record in self.records)

    def live_count(self):
        return sum(record.state != "free" for record in self.records)

    def tag(self, pattern):
        """Return True when the tag is accepted."""
        free = [i for i, record in enumerate(self.records) if record.state == "free"]
        accepted = (self.capture_enable and not self.init_busy
                    and not self.bist_busy
                    and self.capturing_count() < CAPTURING_RECORDS and free)
        if not accepted:
            self._count("tag_drop")
            self.event_status |= STATUS_TAG_DROP
            return False
        record = self.records[free[0]]
        record.state = "capturing"
        record.pattern = pattern & 3
        self.age_counter += 1
        record.age = self.age_counter
        start = self._start_position()
        for channel in range(CHANNELS):
            # A channel more than one behind also starts at S - 1, as the
            # specification's limitation text says.
            lag = self.write_position[channel] != start
            record.start[channel] = (start - lag) % RING
            record.remaining[channel] = (
                (record.start[channel] + WINDOW - 1 - self.write_position[channel]) % RING + 1)
            record.captured[channel] = False
            record.pending[channel] = False
        return True

    def _start_position(self):
        # Largest write position, taken around the ring: where both v and
        # v + 1 occur, v + 1 is the larger even across the 191 to 0 wrap.
        positions = set(self.write_position)
        for position in positions:
            if (position + 1) % RING not in positions:
                return position
        return max(positions)

    def _release(self, record):
        if record.state == "waiting" and not any(record.pending):
            record.state = "free"

    # LANES

    def _next_window(self, lane):
        best = None
        for index, record in enumerate(self.records):
            if record.state == "free":
                continue
            for channel in range(lane, CHANNELS, self.lanes):
                if record.pending[channel]:
                    if best is None or record.age < self.records[best[0]].age:
                        best = (index, channel)
                    break
        return best

    def window_samples(self, record, channel):
        return [self.ring[channel][(record.start[channel] + n) % RING]
                for n in range(WINDOW)]

    def process(self):
        """Process every pending window. Return the residual words by lane."""
        if self.init_busy or self.bist_busy:
            return {lane: [] for lane in range(self.lanes)}
        words = {lane: [] for lane in range(self.lanes)}
        progress = True
        while progress:
            progress = False
            for lane in range(self.lanes):
                chosen = self._next_window(lane)
                if chosen is None:
                    continue
                progress = True
                index, channel = chosen
                record = self.records[index]
                record.pending[channel] = False
                words[lane].extend(self._run_window(record, channel))
                self._release(record)
        return words

    def _run_window(self, record, channel):
        pattern = record.pattern
        x = self.window_samples(record, channel)
        template = self.templates[channel][pattern]
        residuals, fail, new_template, _ = process_window(
            x, template, self.ema_shift, self.thresholds[pattern], self.update_enable)
        self.templates[channel][pattern] = new_template
        self._count("window")
        if fail:
            self._count("fail")
            self.fail_flags |= 1 << channel
            self.event_status |= STATUS_WINDOW_FAIL
        return [residual_word(r, channel, n, pattern, fail)
                for n, r in enumerate(residuals)]

    # INITIALIZER AND BIST

    def template_init(self):
        self.templates = [[[0] * WINDOW for _ in range(PATTERNS)]
                          for _ in range(CHANNELS)]

    def bist(self):
        for record in self.records:
            record.__init__()
        self.template_init()

    # REGISTERS

    def status(self):
        value = int(self.init_busy) | (int(self.bist_busy) << 1)
        value |= int(not self.init_busy and not self.bist_busy) << 2
        value |= self.capturing_count() << 4
        value |= self.live_count() << 8
        return value

    def read(self, address):
        """Return (data, slverr) of an APB read."""
        counters = {REG_WINDOW_COUNT: "window", REG_FAIL_COUNT: "fail",
                    REG_TAG_DROP_COUNT: "tag_drop", REG_OVERRUN_COUNT: "overrun",
                    REG_PARITY_COUNT: "parity"}
        if address == REG_IDENTITY:
            return IDENTITY_BASE | self.lanes, False
        if address == REG_CONTROL:
            return self.control, False
        if address == REG_COMMAND:
            return 0, False
        if address == REG_STATUS:
            return self.status(), False
        if address in REG_THRESHOLD:
            return self.thresholds[REG_THRESHOLD.index(address)], False
        if address == REG_EVENT_STATUS:
            return self.event_status, False
        if address == REG_INTERRUPT_MASK:
            return self.interrupt_mask, False
        if address == REG_FAIL_FLAGS_LOW:
            return self.fail_flags & 0xFFFFFFFF, False
        if address == REG_FAIL_FLAGS_HIGH:
            return self.fail_flags >> 32, False
        if address in counters:
            return self.counters[counters[address]], False
        return 0, True

    def write(self, address, data):
        """Apply an APB write and return slverr."""
        data &= 0xFFFFFFFF
        counters = {REG_WINDOW_COUNT: "window", REG_FAIL_COUNT: "fail",
                    REG_TAG_DROP_COUNT: "tag_drop", REG_OVERRUN_COUNT: "overrun",
                    REG_PARITY_COUNT: "parity"}
        if address in (REG_IDENTITY, REG_STATUS):
            return False
        if address == REG_CONTROL:
            shift_k = min(6, max(2, (data >> 4) & 7))
            self.control = (data & 0x7) | (shift_k << 4)
            return False
        if address == REG_COMMAND:
            if data & 1 and not self.init_busy:
                self.template_init()
            return False
        if address in REG_THRESHOLD:
            self.thresholds[REG_THRESHOLD.index(address)] = data
            return False
        if address == REG_EVENT_STATUS:
            self.event_status &= ~data & 0xF
            return False
        if address == REG_INTERRUPT_MASK:
            self.interrupt_mask = data & 0xF
            return False
        if address == REG_FAIL_FLAGS_LOW:
            self.fail_flags &= ~data
            return False
        if address == REG_FAIL_FLAGS_HIGH:
            self.fail_flags &= ~(data << 32)
            return False
        if address in counters:
            self.counters[counters[address]] = 0
            return False
        return True
