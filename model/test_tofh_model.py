"""Reference model against figures worked out by hand from the interface specification."""

import pytest

import check_bank_spread
from tofh_model import (
    COUNTER_LOAD,
    EDGE_BASE,
    FIFO_DEPTH,
    FLAGS,
    IGNORED,
    LINK_DROP,
    READOUT_DONE,
    REFUSED,
    REGION,
    START_REFUSED,
    STATUS,
    STORED,
    WRITE_REFUSED,
    TofhModel,
    bank_address,
    find_bin,
    hit_word,
    index_at,
    trigger_word,
)

# Lower edges 100, 200, ..., 3200
STEP_EDGES = [100 * (k + 1) for k in range(32)]


@pytest.fixture
def chip():
    model = TofhModel()
    model.set_edges(STEP_EDGES)
    model.set_acquire(True)
    return model


def hit_at(model, tof, x=0, y=0, trigger=1000):
    model.feed(trigger_word(trigger))
    return model.feed(hit_word(trigger + tof, x, y))


# Flight time and binning

def test_tof_wraps_modulo_2_to_15(chip):
    chip.feed(trigger_word(0x7FF0))
    outcome = chip.feed(hit_word(0x0100, 0, 0))
    assert outcome.tof == 0x110
    assert outcome.bin == 1


@pytest.mark.parametrize(
    "tof, counted_in, expected_bin",
    [
        (50, "DROP_EARLY", None),
        (99, "DROP_EARLY", None),
        (100, "HITS_ACCEPTED", 0),
        (199, "HITS_ACCEPTED", 0),
        (200, "HITS_ACCEPTED", 1),
        (1700, "HITS_ACCEPTED", 16),
        (3199, "HITS_ACCEPTED", 30),
        (3200, "HITS_ACCEPTED", 31),
        (32767, "HITS_ACCEPTED", 31),
    ],
)
def test_bin_edges(chip, tof, counted_in, expected_bin):
    outcome = hit_at(chip, tof)
    assert outcome.counted_in == counted_in
    assert outcome.bin == expected_bin


def test_early_drop_counted(chip):
    hit_at(chip, 99)
    hit_at(chip, 100)
    assert chip.events["DROP_EARLY"] == 1
    assert chip.events["HITS_ACCEPTED"] == 1


def test_search_on_edges_out_of_order():
    edges = [0] * 32
    edges[16] = 100
    edges[8] = 200

    # 150 passes edge[16], then edge[24], [28], [30], [31] are all 0
    assert find_bin(150, edges) == 31

    # 50 fails edge[16] and edge[8], then passes edge[4], [6], [7]
    assert find_bin(50, edges) == 7


def test_early_drop_on_edges_out_of_order():
    model = TofhModel()
    edges = [0] * 32
    edges[0] = 500
    model.set_edges(edges)
    model.set_acquire(True)
    assert hit_at(model, 499).counted_in == "DROP_EARLY"
    assert hit_at(model, 500).bin == 31


def test_reset_edges_put_every_hit_in_bin_31():
    model = TofhModel()
    model.set_acquire(True)
    assert hit_at(model, 0).bin == 31


# Region

@pytest.mark.parametrize("shift", [0, 1, 2, 3])
def test_region_edges(chip, shift):
    chip.set_acquire(False)
    assert chip.set_region(10, 20, shift)
    chip.set_acquire(True)
    width = 16 << shift

    first = hit_at(chip, 150, x=10, y=20)
    assert (first.sx, first.sy) == (0, 0)

    last = hit_at(chip, 150, x=10 + width - 1, y=20 + width - 1)
    assert (last.sx, last.sy) == (15, 15)

    step = hit_at(chip, 150, x=10 + (1 << shift), y=20 + (1 << shift) - 1)
    assert (step.sx, step.sy) == (1, 0)

    for x, y in [(9, 20), (10, 19), (10 + width, 20), (10, 20 + width)]:
        assert hit_at(chip, 150, x=x, y=y).counted_in == "DROP_REGION"
    assert chip.events["DROP_REGION"] == 4


def test_region_shift_4(chip):
    # The grid is 256 pixels wide, so only the low side can be left
    chip.set_acquire(False)
    chip.set_region(0, 0, 4)
    chip.set_acquire(True)
    corner = hit_at(chip, 150, x=255, y=255)
    assert (corner.sx, corner.sy) == (15, 15)
    step = hit_at(chip, 150, x=16, y=15)
    assert (step.sx, step.sy) == (1, 0)

    chip.set_acquire(False)
    chip.set_region(10, 20, 4)
    chip.set_acquire(True)
    inside = hit_at(chip, 150, x=255, y=255)
    assert (inside.sx, inside.sy) == (15, 14)
    assert hit_at(chip, 150, x=9, y=255).counted_in == "DROP_REGION"
    assert hit_at(chip, 150, x=255, y=19).counted_in == "DROP_REGION"


def test_region_shift_above_4_refused(chip):
    chip.set_acquire(False)
    assert not chip.set_region(1, 2, 5)
    assert chip.read(REGION) == 0
    assert chip.read(FLAGS) & WRITE_REFUSED


# Counter index, bank and address

@pytest.mark.parametrize(
    "bin_number, sx, sy, index, bank, address",
    [
        (0, 0, 0, 0, 0, 0),
        (0, 0, 1, 512, 2, 64),
        (0, 0, 4, 2048, 1, 256),
        (5, 3, 6, 3173, 3, 396),
        (9, 0, 0, 9, 1, 1),
        (31, 15, 15, 8191, 7, 1023),
    ],
)
def test_bank_and_address(chip, bin_number, sx, sy, index, bank, address):
    tof = STEP_EDGES[bin_number]
    outcome = hit_at(chip, tof, x=sx, y=sy)
    assert (outcome.bin, outcome.sx, outcome.sy) == (bin_number, sx, sy)
    assert (outcome.index, outcome.bank, outcome.address) == (index, bank, address)
    assert chip.counters[index] == 1


def test_bank_mapping_one_to_one():
    places = {bank_address(index) for index in range(8192)}
    assert len(places) == 8192
    assert all(index_at(*bank_address(index)) == index for index in range(8192))


# Counters and readout

def test_counter_saturates(chip):
    chip.set_acquire(False)
    assert chip.load_counter(3173, 0xFFFF_FFFE)
    chip.set_acquire(True)
    for _ in range(3):
        hit_at(chip, STEP_EDGES[5], x=3, y=6)
    assert chip.counters[3173] == 0xFFFF_FFFF
    assert chip.events["HITS_ACCEPTED"] == 3

    frame = chip.start_readout()
    assert frame[6346:6348] == [0xFFFF, 0xFFFF]


def test_readout_word_order(chip):
    chip.set_acquire(False)
    chip.load_counter(1, 0x1234_5678)
    chip.load_counter(8191, 0x0000_0002)
    frame = chip.start_readout()
    assert len(frame) == 16384
    assert frame[0:4] == [0, 0, 0x5678, 0x1234]
    assert frame[16382:] == [2, 0]
    assert sum(frame) == 0x5678 + 0x1234 + 2
    assert chip.read(FLAGS) & READOUT_DONE


def test_readout_clears_counters(chip):
    hit_at(chip, 100)
    hit_at(chip, 100)
    assert chip.start_readout()[0:2] == [2, 0]
    assert chip.start_readout() == [0] * 16384
    hit_at(chip, 100)
    assert chip.start_readout()[0] == 1


def test_event_counters_wrap(chip):
    chip.events["TRIGGERS"] = 0xFFFF_FFFF
    chip.feed(trigger_word(0))
    assert chip.read(0x16) == 0


# Link receiver

def test_refused_trigger_refuses_hits_until_stored_trigger(chip):
    assert chip.receive(trigger_word(0)) == STORED
    for _ in range(FIFO_DEPTH - 1):
        assert chip.receive(hit_word(300, 1, 1)) == STORED

    assert chip.receive(hit_word(300, 1, 1)) == REFUSED
    assert chip.receive(trigger_word(5000)) == REFUSED
    chip.pop()
    chip.pop()
    assert chip.receive(hit_word(5300, 2, 2)) == REFUSED
    assert chip.receive(trigger_word(6000)) == STORED
    assert chip.receive(hit_word(6300, 2, 2)) == STORED
    assert chip.events["DROP_LINK"] == 3
    assert chip.read(FLAGS) & LINK_DROP

    outcomes = chip.pop_all()
    assert len(outcomes) == FIFO_DEPTH
    assert outcomes[-1].tof == 300
    assert (outcomes[-1].sx, outcomes[-1].sy) == (2, 2)
    assert chip.events["HITS_ACCEPTED"] == FIFO_DEPTH
    assert chip.events["TRIGGERS"] == 2


def test_link_reset_clears_trigger(chip):
    assert hit_at(chip, 150).counted_in == "HITS_ACCEPTED"
    chip.link_reset()
    assert chip.feed(hit_word(1150, 0, 0)).counted_in == "DROP_NO_TRIGGER"
    assert chip.events["DROP_NO_TRIGGER"] == 1


def test_link_reset_ends_refused_trigger_state(chip):
    for _ in range(FIFO_DEPTH):
        chip.receive(trigger_word(0))
    assert chip.receive(trigger_word(0)) == REFUSED
    chip.link_reset()
    assert chip.receive(hit_word(10, 0, 0)) == STORED
    assert chip.pop().counted_in == "DROP_NO_TRIGGER"


def test_hits_after_reset_before_trigger():
    model = TofhModel()
    model.set_acquire(True)
    for x in range(3):
        assert model.feed(hit_word(100, x, 0)).counted_in == "DROP_NO_TRIGGER"
    model.feed(trigger_word(50))
    assert model.feed(hit_word(100, 0, 0)).counted_in == "HITS_ACCEPTED"
    assert model.events["DROP_NO_TRIGGER"] == 3


def test_reset_in_mid_traffic(chip):
    chip.receive(trigger_word(0))
    chip.receive(hit_word(150, 0, 0))
    chip.reset()
    assert chip.pop() is None
    assert chip.events["TRIGGERS"] == 0
    assert chip.feed(hit_word(150, 0, 0)).counted_in == "DROP_NO_TRIGGER"


def test_counter_clear_after_reset():
    model = TofhModel()
    model.reset(clear=False)
    assert not model.read(STATUS) & 0b1010
    assert model.receive(trigger_word(0)) == IGNORED
    assert model.events["DROP_LINK"] == 0
    assert model.start_readout() is None
    assert model.read(FLAGS) & START_REFUSED
    assert not model.load_counter(5, 1)

    model.finish_clear()
    assert model.read(STATUS) == 0b1011
    assert model.receive(trigger_word(0)) == STORED


# Acquisition and guarded registers

def test_discard_while_disabled(chip):
    chip.feed(trigger_word(0))
    chip.set_acquire(False)
    assert chip.feed(hit_word(150, 0, 0)).counted_in == "DISCARD_DISABLED"
    chip.set_acquire(True)
    assert chip.counters[0] == 0
    assert chip.events["DISCARD_DISABLED"] == 1
    assert chip.events["HITS_ACCEPTED"] == 0


def test_missing_trigger_checked_before_acquire():
    model = TofhModel()
    assert model.feed(hit_word(150, 0, 0)).counted_in == "DROP_NO_TRIGGER"


def test_guarded_writes_refused_while_acquiring(chip):
    assert not chip.write(EDGE_BASE + 3, 7)
    assert not chip.set_region(4, 4, 1)
    assert not chip.load_counter(0, 99)
    assert chip.edges[3] == 400
    assert chip.read(REGION) == 0
    assert chip.counters[0] == 0
    assert chip.read(FLAGS) & WRITE_REFUSED
    assert not chip.read(STATUS) & 1

    chip.write(FLAGS, WRITE_REFUSED)
    assert chip.read(FLAGS) == 0
    chip.set_acquire(False)
    assert chip.write(EDGE_BASE + 3, 7)
    assert chip.write(COUNTER_LOAD, 99)
    assert chip.read(FLAGS) == 0


def test_irq_follows_enabled_flags(chip):
    chip.write(0x04, WRITE_REFUSED)
    chip.write(EDGE_BASE, 1)
    assert chip.irq
    chip.write(FLAGS, WRITE_REFUSED)
    assert not chip.irq


def test_event_list(chip):
    results = chip.run([
        ("write", 0x01, 0),
        ("write", REGION, 0x0000_0101),
        ("write", 0x01, 1),
        ("feed", trigger_word(7)),
        ("feed", hit_word(7 + 250, 1, 1)),
        ("read", 0x15),
        ("link_rst_n",),
        ("feed", hit_word(7 + 250, 1, 1)),
        ("read", 0x11),
    ])
    assert results[1] is True
    assert results[4].index == 1
    assert results[5] == 1
    assert results[8] == 1


# Bank spread

def test_bank_spread_claims():
    assert check_bank_spread.main([]) == 0
    assert check_bank_spread.main(["--hash", "plain"]) == 1
