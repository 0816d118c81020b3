"""Checks of the reference model against figures worked by hand."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wleq_model as model
from wleq_model import CoreInputs, FabricInputs, X, Y


def test_tap_rounding():
    assert model.tap_from_accumulator(0x40000) == 64
    assert model.tap_from_accumulator(0x7F7FF) == 127
    assert model.tap_from_accumulator(0x7F800) == 127
    assert model.tap_from_accumulator(0x7FFFF) == 127
    assert model.tap_from_accumulator(-0x80000) == -128
    assert model.tap_from_accumulator(0x7FF) == 0
    assert model.tap_from_accumulator(0x800) == 1
    assert model.tap_from_accumulator(-0x800) == 0
    assert model.tap_from_accumulator(-0x801) == -1


def test_gradient_limits():
    inputs = [[-32] * model.TAPS, [31] * model.TAPS, [0] * model.TAPS, [1] * model.TAPS]
    g = model.gradients((-128, 127), inputs)
    assert g[model.tap_index(0, 0, 0)] == 511
    assert g[model.tap_index(0, 1, 0)] == -496
    assert g[model.tap_index(1, 0, 0)] == -508
    assert g[model.tap_index(1, 3, 0)] == 16
    assert g[model.tap_index(0, 3, 0)] == -16


def test_step_and_accumulator():
    samples = [[(-32, -32)] * 12, [(-32, -32)] * 12]
    steps = model.cluster_steps([(-128, -128)] * 4, samples, 0)
    assert steps == [2044 * 256] * model.TAPS_PER_ROW
    steps = model.cluster_steps([(-128, -128)] * 4, samples, 15)
    assert steps[0] == 15
    assert model.saturate(0x7FC00 + 523264, 20) == 0x7FFFF
    assert model.saturate(-524288 - 1, 20) == -524288
    assert (-1 * 256) >> 15 == -1


def test_tap_parts():
    sizes = [sum(1 for i in range(model.TAPS_PER_ROW) if model.tap_part(i) == part) for part in range(3)]
    assert max(sizes) - min(sizes) <= 1
    if model.TAPS == 5:
        assert [i for i in range(40) if model.tap_part(i) == 0] == list(range(0, 40, 3))
        assert [i for i in range(40) if model.tap_part(i) == 1] == list(range(2, 40, 3))
        assert [i for i in range(40) if model.tap_part(i) == 2] == list(range(1, 40, 3))


def test_symbol_and_error():
    taps = [model.tap_from_accumulator(a) for a in model.reset_accumulators(X)]
    samples = [[(31, -32)] * 12, [(5, 7)] * 12]
    inputs = model.partition_inputs(samples, 0)
    assert model.filter_symbol(taps, inputs) == [124, -128]
    taps_y = [model.tap_from_accumulator(a) for a in model.reset_accumulators(Y)]
    assert model.filter_symbol(taps_y, inputs) == [20, 28]
    # y = 124, m = 15376, d = 4608 - 15376: y * d / 4096 = -326 saturates
    assert model.blind_error([124, 0], model.MODE_CMA, (4608, 0, 0)) == [-128, 0]
    # y = 16, d = 65535 - 256: 255 saturates
    assert model.blind_error([16, 0], model.MODE_CMA, (65535, 0, 0)) == [127, 0]
    # y = 8, d = 4608 - 64 = 4544: (36352 + 2048) >> 12 = 9
    assert model.blind_error([8, 0], model.MODE_CMA, (4608, 0, 0)) == [9, 0]
    assert model.round_shift(2047, 12) == 0
    assert model.round_shift(2048, 12) == 1
    assert model.round_shift(-2048, 12) == 0
    assert model.round_shift(-2049, 12) == -1


def test_rings():
    radii = (600, 2600, 4700)
    assert model.ring_radius(1599, model.MODE_RDE, radii) == 600
    assert model.ring_radius(1600, model.MODE_RDE, radii) == 2600
    assert model.ring_radius(3649, model.MODE_RDE, radii) == 2600
    assert model.ring_radius(3650, model.MODE_RDE, radii) == 4700
    assert model.ring_radius(3650, model.MODE_CMA, radii) == 600


def test_layout():
    offset = (5 - model.TAPS) // 2
    assert [model.sample_index(k, 0) for k in range(4)] == [1 + offset, 3 + offset, 5 + offset, 7 + offset]
    assert model.sample_index(3, model.CENTRE_TAP) == 9
    assert model.tap_index(1, 3, model.TAPS - 1) == 8 * model.TAPS - 1
    samples = [[(n - 16, 15 - n) for n in range(12)], [(n, -n) for n in range(12)]]
    packed = model.pack_window(samples)
    assert model.window_samples(packed) == samples
    assert (packed >> (144 + 12 * 2)) & 0xFFF == (2 << 6) | (-2 & 0x3F)
    assert [i for i, a in enumerate(model.reset_accumulators(X)) if a] == [model.tap_index(0, 0, model.CENTRE_TAP), model.tap_index(1, 1, model.CENTRE_TAP)]
    assert [i for i, a in enumerate(model.reset_accumulators(Y)) if a] == [model.tap_index(0, 2, model.CENTRE_TAP), model.tap_index(1, 3, model.CENTRE_TAP)]


def run_slice(rows, core_start=1500, fabric_start=1700, release=40400):
    """Drive the core port from a list of row inputs; returns the outputs per row."""
    slice_model = model.Slice(core_start, fabric_start)
    slice_model.set_reset(release, core_level=1, fabric_level=1)
    outputs = []
    while slice_model.core_edge < len(rows):
        for domain, edge, out in slice_model.advance():
            if domain == "core":
                outputs.append(out)
                slice_model.core_inputs = rows[edge]
    return slice_model, outputs


def test_latency_and_first_window():
    window = model.pack_window([[(1, 2)] * 12, [(3, 4)] * 12])
    rows = [CoreInputs(win_valid=1, win_data=window) for _ in range(80)]
    slice_model, outputs = run_slice(rows)
    release_edge = slice_model.first_core_edge_after(40400)
    first_taken = release_edge + 5
    # Window of row r is taken at edge r + 1 and shows in row r + 10
    first_symbol_row = first_taken + 9
    assert not any(o.sym_valid for o in outputs[:first_symbol_row])
    assert outputs[first_symbol_row].sym_valid
    assert outputs[first_symbol_row].sym_tag == 0
    assert outputs[first_symbol_row + 1].sym_tag == 1
    assert (outputs[first_symbol_row].sym_data & 0xFFFF) == (4 << 8) | 8


def test_register_access_timing():
    # Taken at fabric edge 31, data from the first data-phase cycle, request at edge 35
    slice_model = model.Slice(1500, 1700)
    slice_model.set_reset(40400, core_level=1, fabric_level=1)
    request_time = None
    act_edge = None
    while slice_model.fabric_edge < 60:
        for domain, edge, _ in slice_model.advance():
            if domain == "fabric":
                inputs = FabricInputs(hready=1)
                if edge == 30:
                    inputs = FabricInputs(hsel=1, haddr=0x008, htrans=2, hwrite=1, hready=1)
                if edge == 31:
                    inputs.hwdata = 0xABCD
                if edge > 31:
                    inputs.hwdata = 0x1357
                slice_model.fabric_inputs = inputs
                if slice_model.fabric.request and request_time is None:
                    request_time = slice_model.fabric_time(edge)
            elif slice_model.core.radii[0] == 0xABCD and act_edge is None:
                act_edge = edge
    assert request_time == slice_model.fabric_time(35)
    assert act_edge == slice_model.first_core_edge_after(request_time) + 2
    assert slice_model.core.radii[0] == 0xABCD


def run_fabric_reset(taken_edge=None):
    """fabric_rst_n low from 400 ps before fabric edge 30 to the cycle before edge 45, hready following
    hreadyout but for an address phase taken at taken_edge; fabric outputs by edge."""
    slice_model = model.Slice(1500, 1700)
    slice_model.set_reset(40400, core_level=1, fabric_level=1)
    slice_model.set_reset(slice_model.fabric_time(30) - 400, fabric_level=0)
    slice_model.set_reset(slice_model.fabric_time(44) + 1000, fabric_level=1)
    outputs = {}
    while slice_model.fabric_edge < 60:
        for domain, edge, out in slice_model.advance():
            if domain == "fabric":
                outputs[edge] = out
                inputs = FabricInputs(hready=out.hreadyout)
                if edge + 1 == taken_edge:
                    inputs = FabricInputs(hsel=1, haddr=0x004, htrans=2, hwrite=1, hready=1)
                slice_model.fabric_inputs = inputs
    return slice_model, outputs


def test_fabric_reset_timing():
    # In reset from the 3rd edge after the fall to the 4th after the rise
    slice_model, outputs = run_fabric_reset()
    assert ("reset", 32) in slice_model.fabric.log
    assert [outputs[edge].hreadyout for edge in range(29, 51)] == [1] * 3 + [0] * 17 + [1] * 2


def test_fabric_transfer_taken_in_reset():
    # Taken at the last edge before the rise, ended with ERROR after the 5th edge
    _, outputs = run_fabric_reset(44)
    responses = [(outputs[edge].hreadyout, outputs[edge].hresp) for edge in range(48, 52)]
    assert responses == [(0, 0), (0, 1), (1, 1), (1, 0)]
    # One edge earlier, hready is low at five edges in reset and the record is cleared
    _, outputs = run_fabric_reset(43)
    responses = [(outputs[edge].hreadyout, outputs[edge].hresp) for edge in range(48, 51)]
    assert responses == [(0, 0), (1, 0), (1, 0)]


def test_fabric_reset_in_core_write():
    # CTRL written at fabric edge 31 over 0x0012, the pin falling in the cycle that ends with edge
    # 31 + cycle and hwdata zero from that cycle on. The request rises at edge 35 only if that edge
    # is no later than the 2nd after the fall.
    outcomes = []
    for cycle in range(10):
        slice_model = model.Slice(1500, 1700)
        slice_model.set_reset(40400, core_level=1, fabric_level=1)
        fall = slice_model.fabric_time(30 + cycle) + 700
        while not slice_model.clear_of_edges(fall) or not slice_model.clear_of_edges(fall + 31000):
            fall += 100
        slice_model.set_reset(fall, fabric_level=0)
        slice_model.set_reset(fall + 31000, fabric_level=1)
        while slice_model.fabric_edge < 70:
            for domain, edge, _ in slice_model.advance():
                if domain == "core" and edge == 50:
                    slice_model.core.write_register(model.WORD_CTRL, 0x0012)
                if domain == "fabric":
                    inputs = FabricInputs(hready=1)
                    if edge == 30:
                        inputs = FabricInputs(hsel=1, haddr=0x004, htrans=2, hwrite=1, hready=1)
                    if edge >= 30 and edge + 1 < 31 + cycle:
                        inputs.hwdata = 0x9601
                    slice_model.fabric_inputs = inputs
        outcomes.append(slice_model.core.config_word())
    assert outcomes == [0x0012] * 3 + [0x9601] * 7, ["0x%04x" % value for value in outcomes]


def run_dd_gapped(error_delay, windows, extra=None):
    """DD mode, one window in eight cycles; every symbol's errors come back error_delay cycles after it,
    or never if error_delay is None."""
    slice_model = model.Slice(1500, 1700)
    slice_model.set_reset(40400, core_level=1, fabric_level=1)
    start = slice_model.first_core_edge_after(40400) + 8
    end = start + 8 * windows + (error_delay or 0) + 40
    window = model.pack_window([[(n - 6, 9 - n) for n in range(12)], [(5 - n, n - 3) for n in range(12)]])
    errors = int("05fd" * 8, 16)
    returns = {}
    while slice_model.core_edge < end:
        for domain, edge, out in slice_model.advance():
            if domain != "core":
                continue
            if edge == start - 1:
                slice_model.core.write_register(model.WORD_CTRL, model.MODE_DD | (1 << 4) | (6 << 8) | (6 << 12))
            if out.sym_valid and error_delay is not None:
                returns[edge + error_delay] = out.sym_tag
            inputs = CoreInputs()
            cycle = edge - start
            if 0 <= cycle < 8 * windows and cycle % 8 == 0:
                inputs = CoreInputs(win_valid=1, win_data=window)
            if edge in returns:
                inputs.err_valid, inputs.err_tag, inputs.err_data = 1, returns.pop(edge), errors
            if extra:
                extra(edge, start, inputs)
            slice_model.core_inputs = inputs
    return slice_model, [e for e in slice_model.core.log if e[0] == "dd"]


def test_dd_gapped_errors():
    # Each update error comes back 30 cycles after its symbols left sym_data, about four windows later
    slice_model, judged = run_dd_gapped(30, 8 * 12)
    assert len(judged) == 2 * 12
    refused = [e for e in judged if e[5]]
    assert not refused, "gapped DD errors refused: %s" % (refused[:2],)
    assert slice_model.core.drop == [0, 0]
    for cluster in (X, Y):
        assert slice_model.core.accumulators[cluster] != model.reset_accumulators(cluster)


def test_dd_tag_in_filter_pipeline():
    # A tag returned in the cycle after its window is still in the filter pipeline of both clusters
    def early_tag(edge, start, inputs):
        if edge == start + 8 * 16 + 1:
            inputs.err_valid, inputs.err_tag, inputs.err_data = 1, 16, 0
    slice_model, judged = run_dd_gapped(None, 24, early_tag)
    assert [(e[2], e[3], bool(e[5])) for e in judged] == [(Y, 16, True), (X, 16, True)]
    assert slice_model.core.drop == [1, 1]


def test_step_shift_per_part():
    # The CTRL write acts at X loop edge 7 of update 8, where X part 0 loads. Each part takes the step
    # shift CTRL held two edges before it loads: X parts 0 and 1 and Y part 0 the old one.
    slice_model = model.Slice(1500, 1700)
    slice_model.set_reset(40400, core_level=1, fabric_level=1)
    start = slice_model.first_core_edge_after(40400) + 8
    window = model.pack_window([[(n - 6, 9 - n) for n in range(12)], [(5 - n, n - 3) for n in range(12)]])
    core = slice_model.core
    while slice_model.core_edge < start + 40:
        for domain, edge, _ in slice_model.advance():
            if domain != "core":
                continue
            if edge == start - 1:
                core.write_register(model.WORD_CTRL, model.MODE_CMA | (1 << 4) | (2 << 8) | (2 << 12))
            taken = [e[1] for e in core.log if e[0] == "window" and e[2] == 8]
            if taken and edge == taken[0] + 5 + 7:
                core.write_register(model.WORD_CTRL, model.MODE_CMA | (1 << 4) | (9 << 8) | (9 << 12))
            slice_model.core_inputs = CoreInputs(win_valid=1, win_data=window) if edge >= start else CoreInputs()
    shifts = {(e[2], e[5]): e[6] for e in core.log if e[0] == "update" and e[3] == ("blind", 8)}
    assert shifts == {(X, 0): 2, (X, 1): 2, (X, 2): 9, (Y, 0): 2, (Y, 1): 9, (Y, 2): 9}, shifts


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
            continue
        print("ok  " + test.__name__)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
