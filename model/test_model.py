import pytest

import artifact_model as model
from artifact_model import ArtifactSubtractor, WINDOW, CHANNELS


def scan(block, values):
    for channel in range(CHANNELS):
        block.sample(channel, values[channel] & 0xFFFF)


# ARITHMETIC

def test_weight_rows_sum_to_1024():
    for row in model.WEIGHTS:
        assert sum(row) == 1024


def test_weights_are_mirrored():
    for f in range(1, 8):
        assert model.WEIGHTS[f] == tuple(reversed(model.WEIGHTS[8 - f]))


def test_zero_fraction_is_identity():
    template = [(n * 37 - 500) * 16 for n in range(WINDOW)]
    assert model.align(template, 0) == template
    assert model.align(template, 8) == template[1:] + template[-1:]
    assert model.align(template, -8) == template[:1] + template[:-1]


def test_half_sample_on_ramp():
    template = [160 * n for n in range(WINDOW)]
    aligned = model.align(template, 4)
    for n in range(1, WINDOW - 2):
        assert aligned[n] == 160 * n + 80


def test_pure_half_sample_shift():
    # Template impulse at 20, artifact split between samples 20 and 21, so
    # C(-1) = C(0) and C(+1) = 0: peak at lag -1/2, s = -4.
    template = [0] * WINDOW
    template[20] = 1600
    x = [0] * WINDOW
    x[20] = 100
    x[21] = 100
    sums = model.correlate(x, template)
    assert sums == (10000, 10000, 0)
    assert model.fit_shift(sums) == -4


def test_shift_sign_and_rounding():
    # num = -100, den = 400: peak at +1/8, so s = 1
    assert model.fit_shift((0, 250, 100)) == 1
    # num = 50, den = 400: exactly half an eighth, rounded away from zero
    assert model.fit_shift((50, 225, 0)) == -1
    assert model.fit_shift((0, 225, 50)) == 1


def test_flat_or_inverted_parabola_gives_zero():
    assert model.fit_shift((5, 5, 5)) == 0
    assert model.fit_shift((10, 0, 10)) == 0
    assert model.fit_shift((10, 5, 0)) == 0


def test_quotient_above_fifteen_saturates():
    # num = 1000, den = 2: exact quotient 2000
    assert model.fit_shift((1000, 501, 0)) == -8
    assert model.fit_shift((0, 501, 1000)) == 8
    # den = 16: num = 30 gives q = 8, num = 28 gives 7.5, rounded to 7
    assert model.fit_shift((30, 23, 0)) == -8
    assert model.fit_shift((28, 22, 0)) == -7


def test_constant_window_from_zero_template():
    x = [800] * WINDOW
    template = [0] * WINDOW
    residuals, fail, template, _ = model.process_window(x, template, 2, 0xFFFFFFFF, True)
    assert residuals == [800] * WINDOW
    assert not fail
    assert template == [200 * 16] * WINDOW
    residuals, _, template, _ = model.process_window(x, template, 2, 0xFFFFFFFF, True)
    assert residuals == [600] * WINDOW
    assert template == [350 * 16] * WINDOW


def test_update_disabled_keeps_template():
    x = [123] * WINDOW
    template = [16] * WINDOW
    _, _, new_template, _ = model.process_window(x, template, 4, 0, False)
    assert new_template == template


def test_saturation():
    template = [30000 * 16] * WINDOW
    residuals, _, _, _ = model.process_window([-32768] * WINDOW, template, 2, 0, True)
    assert residuals == [-32768] * WINDOW
    template = [-30000 * 16] * WINDOW
    residuals, _, _, _ = model.process_window([32767] * WINDOW, template, 2, 0, True)
    assert residuals == [32767] * WINDOW


def test_energy_compare_is_strict():
    # r = 4 everywhere: E = 768, E >> 4 = 48
    x = [4] * WINDOW
    _, fail, _, details = model.process_window(x, [0] * WINDOW, 2, 48, False)
    assert details["energy"] == 768
    assert not fail
    _, fail, _, _ = model.process_window(x, [0] * WINDOW, 2, 47, False)
    assert fail


def test_update_floors_negative_steps():
    # (16 * -1 - 0) >>> 6 = -1
    assert model.update_template([-1], [0], 6) == [-1]
    # (0 - 5) >>> 2 = -2
    assert model.update_template([0], [5], 2) == [3]


def test_residual_word_layout():
    word = model.residual_word(-2, 63, 47, 3, True)
    assert word == 0xFFFE | (63 << 16) | (47 << 22) | (3 << 28) | (1 << 30) | (1 << 31)
    assert model.residual_word(5, 1, 3, 0, True) == 0x5 | (1 << 16) | (3 << 22)


def test_template_word_parity():
    assert model.template_word([0, 0, 0]) == 0
    word = model.template_word([1, 0, 0])
    assert word >> 60 == 0b0001
    word = model.template_word([0xFFFFF, 0xFFFFF, 0xFFFFF])
    assert word >> 60 == 0b1111


def test_maps_fill_each_address_once():
    template = {(channel % 8, model.template_address(channel, pattern, word))
                for channel in range(64) for pattern in range(4) for word in range(16)}
    assert len(template) == 8 * 512
    capture = set()
    for channel in range(64):
        for position in range(0, model.RING, 4):
            bank, address, _ = model.capture_location(channel, position)
            capture.add((bank, address))
    assert len(capture) == 6 * 512


# BLOCK

def test_window_follows_tag():
    block = ArtifactSubtractor()
    scan(block, [1] * CHANNELS)
    assert block.tag(2)
    for n in range(WINDOW):
        scan(block, [n + 10 * c for c in range(CHANNELS)])
    words = block.process()
    assert len(words[0]) == 32 * WINDOW and len(words[1]) == 32 * WINDOW
    first = words[0][0]
    assert first == model.residual_word(0, 0, 0, 2, False)
    assert words[1][WINDOW + 5] == model.residual_word(5 + 30, 3, 5, 2, False)


def test_tag_mid_scan_uses_lag():
    block = ArtifactSubtractor()
    for channel in range(10):
        block.sample(channel, 7)
    assert block.tag(0)
    record = block.records[0]
    assert record.start[:10] == [1] * 10
    assert record.start[10:] == [0] * 54
    assert record.remaining == [WINDOW] * CHANNELS


def test_tag_across_ring_wrap():
    block = ArtifactSubtractor()
    for _ in range(model.RING - 1):
        scan(block, [0] * CHANNELS)
    for channel in range(5):
        block.sample(channel, 0)
    assert block.tag(0)
    record = block.records[0]
    assert record.start[:5] == [0] * 5
    assert record.start[5:] == [191] * 59


def test_fifth_capturing_tag_is_dropped():
    block = ArtifactSubtractor()
    for pattern in range(4):
        assert block.tag(pattern)
    assert not block.tag(0)
    assert block.counters["tag_drop"] == 1
    assert block.event_status & model.STATUS_TAG_DROP


def test_waiting_records_keep_their_slot():
    block = ArtifactSubtractor()
    for pattern in range(4):
        assert block.tag(pattern)
    for _ in range(WINDOW):
        scan(block, [3] * CHANNELS)
    assert block.capturing_count() == 0 and block.live_count() == 4
    for pattern in range(4):
        assert block.tag((pattern + 1) % 4)
    assert [r.pattern for r in block.records] == [0, 1, 2, 3, 1, 2, 3, 0]
    for _ in range(WINDOW):
        scan(block, [3] * CHANNELS)
    assert not block.tag(0)
    block.process()
    assert block.live_count() == 0


def test_overrun_discards_pending_window():
    block = ArtifactSubtractor()
    assert block.tag(0)
    for _ in range(WINDOW):
        scan(block, [1] * CHANNELS)
    for _ in range(model.RING - WINDOW):
        scan(block, [2] * CHANNELS)
    assert block.counters["overrun"] == 0
    block.sample(0, 5)
    assert block.counters["overrun"] == 1
    words = block.process()
    assert len(words[0]) == 31 * WINDOW


def test_register_semantics():
    block = ArtifactSubtractor(lanes=3)
    assert block.read(model.REG_IDENTITY) == (0x0A510003, False)
    assert block.read(model.REG_CONTROL) == (0x47, False)
    block.write(model.REG_CONTROL, 0x07)
    assert block.read(model.REG_CONTROL)[0] == 0x27
    block.write(model.REG_CONTROL, 0x75)
    assert block.read(model.REG_CONTROL)[0] == 0x65
    assert block.read(0x028) == (0, True)
    assert block.write(0x028, 1)
    block.counters["tag_drop"] = 0xFFFF
    block.tag(0)
    block.write(model.REG_CONTROL, 0)
    block.tag(0)
    assert block.counters["tag_drop"] == 0xFFFF
    block.write(model.REG_TAG_DROP_COUNT, 0)
    assert block.read(model.REG_TAG_DROP_COUNT)[0] == 0


def test_failing_window_sets_flag_and_inhibit():
    block = ArtifactSubtractor()
    block.write(model.REG_THRESHOLD[1], 0)
    assert block.tag(1)
    for _ in range(WINDOW):
        scan(block, [0] * 5 + [9] + [0] * 58)
    block.process()
    assert block.fail_flags == 1 << 5
    assert block.stim_inhibit
    block.write(model.REG_FAIL_FLAGS_LOW, 1 << 5)
    assert not block.stim_inhibit


def test_inhibit_while_bist_or_init_busy():
    block = ArtifactSubtractor()
    for busy in ("init_busy", "bist_busy"):
        setattr(block, busy, True)
        assert block.stim_inhibit
        block.write(model.REG_CONTROL, block.control & ~4)
        assert not block.stim_inhibit
        block.write(model.REG_CONTROL, block.control | 4)
        setattr(block, busy, False)
        assert not block.stim_inhibit


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__]))
