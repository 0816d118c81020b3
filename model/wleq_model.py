"""Reference model of wleq_slice at its ports, bit exact and counted in clock edges."""

import re
from collections import defaultdict
from pathlib import Path

# The tap count is the RTL package's, so the model follows a change of wleq_pkg::TAPS
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "wleq_pkg.sv"
TAPS = int(re.search(r"localparam int TAPS = (\d+);", PACKAGE.read_text())[1])
CENTRE_TAP = TAPS // 2
TAPS_PER_ROW = 8 * TAPS
SEQ_MODULUS = 2048
POSITIONS = 4
CLUSTERS = 2

CORE_PERIOD_PS = 1203
CORE_HIGH_PS = 601
FABRIC_PERIOD_PS = 2500
FABRIC_HIGH_PS = 1250
RESET_EDGE_CLEARANCE_PS = 100

FILTER_PIPELINE_EDGES = 4
MAX_ERROR_AGE = 2040
BUSY_CYCLES = 3

MODE_CMA = 0
MODE_RDE = 1
MODE_DD = 2

ID_VALUE = 0x574C4500 + TAPS
CTRL_RESET = 0x8800
RADIUS_RESET = (0x1200, 0x2400, 0x3600)
ACC_UNITY = 0x40000

# Register words (haddr[11:2])
WORD_ID = 0x000 >> 2
WORD_CTRL = 0x004 >> 2
WORD_RADIUS0 = 0x008 >> 2
WORD_DROP_X = 0x014 >> 2
WORD_DROP_Y = 0x018 >> 2
WORD_TAP_X = 0x100 >> 2
WORD_TAP_Y = 0x200 >> 2

# Pipeline offsets in core edges
X, Y = 0, 1
WINDOW_REGISTER_EDGE = (2, 3)
SYMBOL_OUTPUT_EDGE = 9
CMA_READ_EDGE = (7, 8)
DD_EDGE0 = (3, 2)
READ_TO_ACCUMULATE = 5
TAP_PARTS = 3
# The window taken at edge n is filtered with the X accumulators after edge n + 1, the Y ones an edge later
TAP_EDGE = 1
DD_EDGE0_TO_READ = 2
DD_EDGE0_TO_DROP_COUNT = 3
RAM_WRITE_AFTER_WINDOW = 2
RESET_OPEN_EDGES = 3


# Arithmetic

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_index(r, c, t):
    return (4 * r + c) * TAPS + t


def tap_from_accumulator(accumulator):
    return saturate(round_shift(accumulator, 12), 8)


def tap_part(i):
    """Part in which tap i takes its update, one edge after the part before; taps are dealt in sample order, I before Q."""
    half = TAPS_PER_ROW // 2
    return (2 * (i % half) + i // half) % TAP_PARTS


def reset_accumulators(cluster):
    accumulators = [0] * TAPS_PER_ROW
    direct = ((0, 0), (1, 1)) if cluster == X else ((0, 2), (1, 3))
    for r, c in direct:
        accumulators[tap_index(r, c, CENTRE_TAP)] = ACC_UNITY
    return accumulators


# Window and symbol layout

def sample_index(k, t):
    return 2 * k + 1 + t + (5 - TAPS) // 2


def window_samples(win_data):
    samples = []
    for polarization in range(2):
        row = []
        for n in range(12):
            word = (win_data >> (144 * polarization + 12 * n)) & 0xFFF
            row.append((signed(word >> 6, 6), signed(word, 6)))
        samples.append(row)
    return samples


def pack_window(samples):
    win_data = 0
    for polarization in range(2):
        for n in range(12):
            i, q = samples[polarization][n]
            word = ((i & 0x3F) << 6) | (q & 0x3F)
            win_data |= word << (144 * polarization + 12 * n)
    return win_data


def partition_inputs(samples, k):
    """x[c][t] for symbol position k: c = X I, X Q, Y I, Y Q."""
    inputs = [[0] * TAPS for _ in range(4)]
    for t in range(TAPS):
        n = sample_index(k, t)
        inputs[0][t], inputs[1][t] = samples[0][n]
        inputs[2][t], inputs[3][t] = samples[1][n]
    return inputs


def filter_symbol(taps, inputs):
    symbol = []
    for r in range(2):
        total = 0
        for c in range(4):
            base = (4 * r + c) * TAPS
            for t in range(TAPS):
                total += taps[base + t] * inputs[c][t]
        symbol.append(saturate(round_shift(total, 4), 8))
    return symbol


def pack_pair(values):
    return ((values[0] & 0xFF) << 8) | (values[1] & 0xFF)


def unpack_pair(word):
    return signed(word >> 8, 8), signed(word, 8)


def lane(cluster, k):
    return 16 * (4 * cluster + k)


# Error and gradient

def ring_radius(modulus, mode, radii):
    if mode == MODE_CMA:
        return radii[0]
    if 2 * modulus < radii[0] + radii[1]:
        return radii[0]
    if 2 * modulus < radii[1] + radii[2]:
        return radii[1]
    return radii[2]


def blind_error(symbol, mode, radii):
    modulus = symbol[0] ** 2 + symbol[1] ** 2
    distance = ring_radius(modulus, mode, radii) - modulus
    return [saturate(round_shift(y * distance, 12), 8) for y in symbol]


def gradients(errors, inputs):
    result = [0] * TAPS_PER_ROW
    for r in range(2):
        for c in range(4):
            for t in range(TAPS):
                product = errors[r] * inputs[c][t]
                result[tap_index(r, c, t)] = saturate(round_shift(product, 3), 10)
    return result


def cluster_sums(errors_by_position, samples):
    """Cluster sums G_i of one update; errors_by_position[k] = (e_I, e_Q)."""
    sums = [0] * TAPS_PER_ROW
    for k in range(POSITIONS):
        partial = gradients(errors_by_position[k], partition_inputs(samples, k))
        for i in range(TAPS_PER_ROW):
            sums[i] += partial[i]
    return sums


def tap_step(cluster_sum, step_shift):
    return (cluster_sum * 256) >> step_shift


def cluster_steps(errors_by_position, samples, step_shift):
    """Steps D_i of one update taken with a single step shift."""
    return [tap_step(total, step_shift) for total in cluster_sums(errors_by_position, samples)]


# Register map

def is_core_register(word):
    if WORD_CTRL <= word <= WORD_DROP_Y:
        return True
    if WORD_TAP_X <= word < WORD_TAP_X + TAPS_PER_ROW:
        return True
    return WORD_TAP_Y <= word < WORD_TAP_Y + TAPS_PER_ROW


class CoreOutputs:
    __slots__ = ("sym_valid", "sym_tag", "sym_data", "known")

    def __init__(self, sym_valid=0, sym_tag=0, sym_data=0, known=True):
        self.sym_valid = sym_valid
        self.sym_tag = sym_tag
        self.sym_data = sym_data
        self.known = known


class CoreInputs:
    __slots__ = ("win_valid", "win_data", "err_valid", "err_tag", "err_data")

    def __init__(self, win_valid=0, win_data=0, err_valid=0, err_tag=0, err_data=0):
        self.win_valid = win_valid
        self.win_data = win_data
        self.err_valid = err_valid
        self.err_tag = err_tag
        self.err_data = err_data


class FabricInputs:
    __slots__ = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready")

    def __init__(self, hsel=0, haddr=0, htrans=0, hwrite=0, hsize=2, hwdata=0, hready=1):
        self.hsel = hsel
        self.haddr = haddr
        self.htrans = htrans
        self.hwrite = hwrite
        self.hsize = hsize
        self.hwdata = hwdata
        self.hready = hready


class FabricOutputs:
    __slots__ = ("hrdata", "hreadyout", "hresp", "known")

    def __init__(self, hrdata=0, hreadyout=1, hresp=0, known=True):
        self.hrdata = hrdata
        self.hreadyout = hreadyout
        self.hresp = hresp
        self.known = known


class CoreDomain:
    """Both levels' core_clk logic as seen from the ports."""

    def __init__(self):
        self.pin = 0
        self.reset_sync = [0, 0]
        self.reset_pipe = [0, 0, 0]
        self.request_sync = [0, 0]
        self.history = [dict(), dict()]
        self.open_edges = 0
        self.log = []
        self.read_data = 0
        self.read_data_valid = False
        self.epoch = 0
        self.was_in_reset = True
        self.ring_counts = [0, 0, 0]
        self.clear()

    def clear(self):
        self.acknowledge = 0
        self.read_data_valid = False
        self.mode = CTRL_RESET & 3
        self.update_enable = (CTRL_RESET >> 4) & 1
        self.step_shift = [(CTRL_RESET >> 8) & 15, (CTRL_RESET >> 12) & 15]
        self.earlier_step_shift = list(self.step_shift)
        self.radii = list(RADIUS_RESET)
        self.drop = [0, 0]
        self.accumulators = [reset_accumulators(X), reset_accumulators(Y)]
        self.sequence = 0
        self.next_sequence = [0, 0]
        self.window_count = [0, 0]
        self.window_loads = [[], []]
        self.last_accept = [None, None]
        self.held_write = [None, None]
        self.events = defaultdict(list)
        self.symbols = {}

    # Cross-domain view, taken before an edge
    def export(self):
        return (self.reset_pipe[2], self.acknowledge, self.read_data, self.read_data_valid)

    def in_reset(self):
        return self.reset_pipe[2] == 0

    def set_pin(self, level):
        if level == 0 and self.pin == 1:
            self.reset_sync = [0, 0]
            self.open_edges = RESET_OPEN_EDGES
        self.pin = level

    def config_word(self):
        return (self.mode | (self.update_enable << 4) | (self.step_shift[X] << 8)
                | (self.step_shift[Y] << 12))

    def register_value(self, word, accumulators):
        if word == WORD_CTRL:
            return self.config_word()
        if WORD_RADIUS0 <= word < WORD_RADIUS0 + 3:
            return self.radii[word - WORD_RADIUS0]
        if word == WORD_DROP_X:
            return self.drop[X]
        if word == WORD_DROP_Y:
            return self.drop[Y]
        if WORD_TAP_X <= word < WORD_TAP_X + TAPS_PER_ROW:
            return accumulators[X][word - WORD_TAP_X] & 0xFFFFFFFF
        if WORD_TAP_Y <= word < WORD_TAP_Y + TAPS_PER_ROW:
            return accumulators[Y][word - WORD_TAP_Y] & 0xFFFFFFFF
        return 0

    def write_register(self, word, data):
        if word == WORD_CTRL:
            self.mode = data & 3
            self.update_enable = (data >> 4) & 1
            self.step_shift = [(data >> 8) & 15, (data >> 12) & 15]
        elif WORD_RADIUS0 <= word < WORD_RADIUS0 + 3:
            self.radii[word - WORD_RADIUS0] = data & 0xFFFF
        elif WORD_TAP_X <= word < WORD_TAP_X + TAPS_PER_ROW:
            return X, word - WORD_TAP_X, signed(data, 20)
        elif WORD_TAP_Y <= word < WORD_TAP_Y + TAPS_PER_ROW:
            return Y, word - WORD_TAP_Y, signed(data, 20)
        return None

    def step(self, edge, inputs, fabric_view):
        in_reset = self.in_reset()
        request, address_word, write, write_data = fabric_view
        request_seen = self.request_sync[1]
        next_request_sync = [request, self.request_sync[0]]
        next_pipe = [self.reset_sync[1], self.reset_pipe[0], self.reset_pipe[1]]
        next_sync = [1, self.reset_sync[0]] if self.pin else [0, 0]

        if in_reset:
            if not self.was_in_reset:
                self.epoch += 1
            self.clear()
            outputs = CoreOutputs()
        else:
            outputs = self.logic(edge, inputs, request_seen, address_word, write, write_data)

        if self.open_edges:
            outputs.known = False
            self.open_edges -= 1
        self.was_in_reset = in_reset
        self.request_sync = next_request_sync
        self.reset_pipe = next_pipe
        self.reset_sync = next_sync
        return outputs

    def schedule(self, edge, kind, payload):
        self.events[edge].append((kind, payload))

    def logic(self, edge, inputs, request_seen, address_word, write, write_data):
        events = self.events.pop(edge, [])
        kinds = defaultdict(list)
        for kind, payload in events:
            kinds[kind].append(payload)

        access = request_seen and not self.acknowledge
        if access and not write:
            read_value = self.register_value(address_word, self.accumulators)

        symbol = self.symbols.pop(edge, None)
        if symbol is None:
            outputs = CoreOutputs()
        else:
            outputs = CoreOutputs(1, symbol[0], symbol[1])

        # Partition window registers
        for cluster, sequence, samples in kinds["window_register"]:
            self.next_sequence[cluster] = (sequence + 1) % SEQ_MODULUS
            self.window_count[cluster] = min(self.window_count[cluster] + 1, SEQ_MODULUS)
            self.window_loads[cluster] = self.window_loads[cluster][-(FILTER_PIPELINE_EDGES - 1):] + [edge]
            if sequence % 8 == 0:
                self.schedule(edge + RAM_WRITE_AFTER_WINDOW, "ram_write", (cluster, sequence, samples))

        # DD edge 0
        for cluster, tag, data in kinds["dd_edge0"]:
            self.dd_check(edge, cluster, tag, data)

        # History RAM, read before write
        read_clusters = set()
        for cluster, address, errors, source in kinds["ram_read"]:
            read_clusters.add(cluster)
            word = self.history[cluster].get(address)
            if word is None or word[3] != self.epoch or word[0] != source[1]:
                raise AssertionError("history read of a stale word, edge %d" % edge)
            self.log.append(("ram_read", edge, cluster, address, source, word[2]))
            sums = cluster_sums(errors, word[1])
            for part in range(TAP_PARTS):
                part_sums = [total if tap_part(i) == part else None for i, total in enumerate(sums)]
                self.schedule(edge + READ_TO_ACCUMULATE + part, "accumulate",
                              (cluster, part_sums, source, part))
        for cluster, sequence, samples in kinds["ram_write"]:
            self.held_write[cluster] = (sequence, samples, edge)
        for cluster in range(CLUSTERS):
            held = self.held_write[cluster]
            if held is None:
                continue
            if cluster in read_clusters:
                self.log.append(("ram_collision", edge, cluster, held[0] >> 3))
                continue
            sequence, samples, first_edge = held
            self.history[cluster][sequence >> 3] = (sequence, samples, edge != first_edge, self.epoch)
            self.held_write[cluster] = None

        # Tap accumulators of one part, AHB write wins over an update on the same edge
        # Every part takes the step shift that CTRL held two edges before it loads, so a
        # CTRL write can meet an update between its parts and split it between two steps.
        before = [list(self.accumulators[X]), list(self.accumulators[Y])]
        updates = [None, None]
        for cluster, sums, source, part in kinds["accumulate"]:
            step_shift = self.earlier_step_shift[cluster]
            steps = [None if total is None else tap_step(total, step_shift) for total in sums]
            updates[cluster] = (steps, source, part, step_shift)
            row = self.accumulators[cluster]
            for i in range(TAPS_PER_ROW):
                if steps[i] is not None:
                    row[i] = saturate(row[i] + steps[i], 20)

        for cluster in kinds["drop_count"]:
            self.drop[cluster] = min(self.drop[cluster] + 1, 0xFFFF)

        # Register access
        # The step shifts from before this edge are what the parts loading at the next edge take
        self.earlier_step_shift = list(self.step_shift)
        if access:
            self.acknowledge = 1
            if write:
                target = self.write_register(address_word, write_data)
                if target is not None:
                    cluster, i, value = target
                    self.accumulators[cluster][i] = value
                    update = updates[cluster]
                    lost_step = update[0][i] if update else None
                    self.log.append(("tap_write", edge, cluster, i, value, lost_step))
                else:
                    self.log.append(("register_write", edge, address_word, write_data))
            else:
                self.read_data = read_value
                self.read_data_valid = True
                tap_update = None
                for cluster, base in ((X, WORD_TAP_X), (Y, WORD_TAP_Y)):
                    if base <= address_word < base + TAPS_PER_ROW and updates[cluster]:
                        tap_update = updates[cluster][0][address_word - base]
                self.log.append(("register_read", edge, address_word, self.read_data, tap_update))
        elif not request_seen and self.acknowledge:
            self.acknowledge = 0

        for cluster in range(CLUSTERS):
            if updates[cluster]:
                steps, source, part, step_shift = updates[cluster]
                self.log.append(("update", edge, cluster, source,
                                 before[cluster] != self.accumulators[cluster], part, step_shift))

        # Symbols of earlier windows, filtered with the taps the accumulators give after this edge
        for sequence, samples in kinds["x_symbols"]:
            self.start_window(edge, sequence, samples)
        for sequence, samples, x_symbols in kinds["y_symbols"]:
            self.finish_window(edge, sequence, samples, x_symbols)

        # West input register
        if inputs.win_valid:
            sequence = self.sequence
            self.sequence = (sequence + 1) % SEQ_MODULUS
            samples = window_samples(inputs.win_data)
            self.schedule(edge + TAP_EDGE, "x_symbols", (sequence, samples))
            for cluster in range(CLUSTERS):
                self.schedule(edge + WINDOW_REGISTER_EDGE[cluster], "window_register",
                              (cluster, sequence, samples))
            self.log.append(("window", edge, sequence))

        # East error input register
        if inputs.err_valid:
            for cluster in range(CLUSTERS):
                self.schedule(edge + DD_EDGE0[cluster], "dd_edge0",
                              (cluster, inputs.err_tag, inputs.err_data))

        return outputs

    def start_window(self, edge, sequence, samples):
        taps = [tap_from_accumulator(a) for a in self.accumulators[X]]
        x_symbols = [filter_symbol(taps, partition_inputs(samples, k)) for k in range(POSITIONS)]
        self.schedule(edge + 1, "y_symbols", (sequence, samples, x_symbols))
        if sequence % 8 == 0:
            self.blind_update(edge - TAP_EDGE, X, sequence, x_symbols)

    def finish_window(self, edge, sequence, samples, x_symbols):
        taps = [tap_from_accumulator(a) for a in self.accumulators[Y]]
        y_symbols = [filter_symbol(taps, partition_inputs(samples, k)) for k in range(POSITIONS)]
        data = 0
        for cluster, symbols in ((X, x_symbols), (Y, y_symbols)):
            for k in range(POSITIONS):
                data |= pack_pair(symbols[k]) << lane(cluster, k)
        window_edge = edge - 1 - TAP_EDGE
        self.symbols[window_edge + SYMBOL_OUTPUT_EDGE] = (sequence, data)
        if sequence % 8 == 0:
            self.blind_update(window_edge, Y, sequence, y_symbols)

    def blind_update(self, window_edge, cluster, sequence, symbols):
        if self.mode >= MODE_DD or not self.update_enable:
            return
        errors = [blind_error(symbols[k], self.mode, self.radii) for k in range(POSITIONS)]
        if self.mode == MODE_RDE:
            for y_i, y_q in symbols:
                ring = self.radii.index(ring_radius(y_i * y_i + y_q * y_q, self.mode, self.radii))
                self.ring_counts[ring] += 1
        self.schedule(window_edge + CMA_READ_EDGE[cluster], "ram_read",
                      (cluster, sequence >> 3, errors, ("blind", sequence)))

    def dd_check(self, edge, cluster, tag, data):
        if tag % 8 or self.mode < MODE_DD:
            return
        age = (self.next_sequence[cluster] - tag) % SEQ_MODULUS
        reasons = []
        if not self.update_enable:
            reasons.append("disabled")
        # Windows not yet in the partition symbol register are refused as too new
        in_flight = sum(1 for load in self.window_loads[cluster] if edge - load < FILTER_PIPELINE_EDGES)
        if age <= in_flight:
            reasons.append("early")
        if age > MAX_ERROR_AGE:
            reasons.append("stale")
        if age > self.window_count[cluster]:
            reasons.append("since_reset")
        last = self.last_accept[cluster]
        if last is not None and edge - last <= BUSY_CYCLES:
            reasons.append("busy")
        self.log.append(("dd", edge, cluster, tag, age, tuple(reasons)))
        if reasons:
            self.schedule(edge + DD_EDGE0_TO_DROP_COUNT, "drop_count", cluster)
            return
        self.last_accept[cluster] = edge
        errors = [unpack_pair(data >> lane(cluster, k)) for k in range(POSITIONS)]
        self.schedule(edge + DD_EDGE0_TO_READ, "ram_read",
                      (cluster, tag >> 3, errors, ("dd", tag)))


WAIT, ERROR_FIRST, ERROR_SECOND, IDLE, ZERO_WAIT, DONE, RELEASE = range(7)
STALL_CLEAR_EDGES = 5
# Write data loaded at the 1st data-phase edge of a core access, request raised from the 4th
DATA_LOAD_EDGE = 1
REQUEST_EDGE = 4


class FabricDomain:
    """AHB-Lite slave on fabric_clk and the fabric half of the handshake."""

    def __init__(self):
        self.pin = 0
        self.reset_sync = [0, 0]
        self.reset_pipe = [0, 0]
        self.core_reset_sync = [0, 0]
        self.acknowledge_sync = [0, 0]
        self.address_word = 0
        self.write = 0
        self.write_data = 0
        self.taken_edge = None
        self.log = []
        self.last_in_reset = True
        self.pending = 0
        self.stalled_edges = 0
        self.clear()

    def clear(self):
        self.phase = RELEASE
        self.request = 0
        self.reading = False

    def export(self):
        return (self.request, self.address_word, self.write, self.write_data)

    def in_reset(self):
        return self.reset_pipe[1] == 0

    def set_pin(self, level):
        if level == 0:
            self.reset_sync = [0, 0]
        self.pin = level

    def step(self, edge, inputs, core_view):
        core_reset_pipe, acknowledge, read_data, read_data_valid = core_view
        in_reset = self.in_reset()
        core_in_reset = self.core_reset_sync[1] == 0
        acknowledge_seen = self.acknowledge_sync[1]
        self.core_reset_sync = [core_reset_pipe, self.core_reset_sync[0]]
        self.acknowledge_sync = [acknowledge, self.acknowledge_sync[0]]
        self.reset_pipe = [self.reset_sync[1], self.reset_pipe[0]]
        self.reset_sync = [1, self.reset_sync[0]] if self.pin else [0, 0]
        if in_reset and not self.last_in_reset:
            self.log.append(("reset", edge))
        self.last_in_reset = in_reset

        # Address phase accepted in reset, kept without reset
        accepted = bool(inputs.hsel and inputs.htrans & 2 and inputs.hready)
        pending = self.pending
        stalled = in_reset and not inputs.hready
        self.stalled_edges = self.stalled_edges + 1 if stalled else 0
        if accepted:
            self.pending = 1
        elif inputs.hready or self.stalled_edges >= STALL_CLEAR_EDGES:
            self.pending = 0
        if accepted and in_reset:
            self.log.append(("taken_in_reset", edge, (inputs.haddr >> 2) & 0x3FF, inputs.hwrite))

        if in_reset:
            self.clear()
            return FabricOutputs(hreadyout=0)

        if self.phase == RELEASE and pending:
            self.phase = ERROR_FIRST
            self.log.append(("error_after_reset", edge))
            return FabricOutputs(0, 0, 1)

        if self.phase == WAIT:
            data_edge = edge - self.taken_edge
            if data_edge == DATA_LOAD_EDGE:
                self.write_data = inputs.hwdata
            if core_in_reset:
                self.request = 0
                self.phase = ERROR_FIRST
                self.log.append(("error", edge, self.address_word, self.write))
                return FabricOutputs(0, 0, 1)
            if not self.request and not acknowledge_seen and data_edge >= REQUEST_EDGE:
                self.request = 1
                self.log.append(("request", edge, self.address_word, self.write))
                return FabricOutputs(0, 0, 0)
            if self.request and acknowledge_seen:
                self.request = 0
                self.phase = DONE
                self.log.append(("done", edge, self.address_word, self.write))
                if self.write:
                    return FabricOutputs(0, 1, 0)
                # The read data register may have been cleared by a core reset
                # after it was loaded; the specification gives it no reset value.
                return FabricOutputs(read_data, 1, 0, known=read_data_valid)
            return FabricOutputs(0, 0, 0)

        if self.phase == ERROR_FIRST:
            self.phase = ERROR_SECOND
            return FabricOutputs(0, 1, 1)

        if inputs.hsel and inputs.htrans & 2 and inputs.hready:
            word = (inputs.haddr >> 2) & 0x3FF
            self.log.append(("taken", edge, word, inputs.hwrite))
            if is_core_register(word):
                self.phase = WAIT
                self.taken_edge = edge
                self.address_word = word
                self.write = inputs.hwrite
                return FabricOutputs(0, 0, 0)
            self.phase = ZERO_WAIT
            value = ID_VALUE if word == WORD_ID and not inputs.hwrite else 0
            return FabricOutputs(value, 1, 0)

        self.phase = IDLE
        return FabricOutputs()


class Slice:
    """Both clock domains advanced edge by edge in time order."""

    def __init__(self, core_start_ps, fabric_start_ps):
        self.core_start = core_start_ps
        self.fabric_start = fabric_start_ps
        self.core = CoreDomain()
        self.fabric = FabricDomain()
        self.core_edge = 0
        self.fabric_edge = 0
        self.time = 0
        self.pin_events = []
        self.pins = [0, 0]
        self.pin_history = [(0, 0, 0)]
        self.core_inputs = CoreInputs()
        self.fabric_inputs = FabricInputs()

    def core_time(self, edge):
        return self.core_start + CORE_PERIOD_PS * edge

    def fabric_time(self, edge):
        return self.fabric_start + FABRIC_PERIOD_PS * edge

    def clear_of_edges(self, time, fabric_clearance=RESET_EDGE_CLEARANCE_PS):
        for start, period, clearance in ((self.core_start, CORE_PERIOD_PS, RESET_EDGE_CLEARANCE_PS),
                                         (self.fabric_start, FABRIC_PERIOD_PS, fabric_clearance)):
            offset = (time - start) % period
            if offset < clearance or period - offset < clearance:
                return False
        return True

    def set_reset(self, time, core_level=None, fabric_level=None, fabric_clearance=RESET_EDGE_CLEARANCE_PS):
        """Schedule reset pin levels at a time later than the last edge processed."""
        if time <= self.time:
            raise ValueError("reset change at %d is not in the future" % time)
        if not self.clear_of_edges(time, fabric_clearance):
            raise ValueError("reset change at %d is too close to a clock edge" % time)
        self.pin_events.append((time, core_level, fabric_level))
        self.pin_events.sort(key=lambda event: event[0])

    def apply_pins(self, before):
        while self.pin_events and self.pin_events[0][0] < before:
            time, core_level, fabric_level = self.pin_events.pop(0)
            if core_level is not None:
                self.pins[0] = core_level
                self.core.set_pin(core_level)
            if fabric_level is not None:
                self.pins[1] = fabric_level
                self.fabric.set_pin(fabric_level)
            if self.pin_history[-1][0] == time:
                self.pin_history.pop()
            self.pin_history.append((time, self.pins[0], self.pins[1]))

    def advance(self):
        """Process the next edge, or both if they coincide. Returns the domains stepped."""
        core_time = self.core_time(self.core_edge)
        fabric_time = self.fabric_time(self.fabric_edge)
        now = min(core_time, fabric_time)
        self.apply_pins(now)
        self.time = now
        core_view = self.core.export()
        fabric_view = self.fabric.export()
        stepped = []
        if core_time == now:
            outputs = self.core.step(self.core_edge, self.core_inputs, fabric_view)
            stepped.append(("core", self.core_edge, outputs))
            self.core_edge += 1
        if fabric_time == now:
            outputs = self.fabric.step(self.fabric_edge, self.fabric_inputs, core_view)
            stepped.append(("fabric", self.fabric_edge, outputs))
            self.fabric_edge += 1
        return stepped

    def first_core_edge_after(self, time):
        edge = max(0, (time - self.core_start) // CORE_PERIOD_PS)
        while self.core_time(edge) <= time:
            edge += 1
        return edge

    def first_fabric_edge_after(self, time):
        edge = max(0, (time - self.fabric_start) // FABRIC_PERIOD_PS)
        while self.fabric_time(edge) <= time:
            edge += 1
        return edge
