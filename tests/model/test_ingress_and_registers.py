import pytest

from bistre_sc_model import (
    CTRL,
    DROP_PORTS,
    DROPPED,
    SCRATCH,
    STATUS,
    BistreSC,
    bank_counter_address,
    config_read,
    config_write,
    field_of,
    partial_header,
    read_response_word,
)


def read_via_port(model, address, tag=0x55):
    before = len(model.egress)
    model.accept(0, config_read(address, tag))
    (response,) = model.egress[before:]
    return response.words[0]


def test_reset_values():
    model = BistreSC()
    assert model.read_register(CTRL) == 0x1
    assert model.read_register(SCRATCH) == 0
    assert model.read_register(STATUS) == 0
    assert model.read_register(DROPPED) == 0
    for bank in range(4):
        for name in ("repeats", "stale", "freed", "protocol"):
            assert model.read_register(bank_counter_address(bank, name)) == 0


def test_register_map_addresses():
    assert [bank_counter_address(2, name) for name in ("repeats", "stale", "freed", "protocol")] == [
        0x30,
        0x34,
        0x38,
        0x3C,
    ]


def test_read_after_write_on_port_0_returns_written_value():
    model = BistreSC()
    model.accept(0, config_write(SCRATCH, 0xDEADBEEF))
    assert read_via_port(model, SCRATCH, tag=0xBEEF) == read_response_word(SCRATCH, 0xBEEF, 0xDEADBEEF)


def test_address_bits_1_0_ignored_and_echoed():
    model = BistreSC()
    model.accept(0, config_write(SCRATCH | 0x3, 0x1234))
    word = read_via_port(model, SCRATCH | 0x2)
    assert field_of(word, 63, 32) == 0x1234
    assert field_of(word, 15, 8) == SCRATCH | 0x2


def test_unmapped_reads_zero_and_ignores_writes():
    model = BistreSC()
    model.accept(0, config_write(0xF0, 0xFFFFFFFF))
    assert field_of(read_via_port(model, 0xF0), 63, 32) == 0


def test_counters_and_status_are_read_only():
    model = BistreSC()
    model.accept(0, config_write(DROPPED, 7))
    model.accept(0, config_write(STATUS, 1))
    model.accept(0, config_write(bank_counter_address(1, "stale"), 9))
    assert model.read_register(DROPPED) == 0
    assert model.read_register(STATUS) == 0
    assert model.read_register(bank_counter_address(1, "stale")) == 0


def test_status_follows_rate_in_effect():
    model = BistreSC()
    model.set_rate(1)
    assert field_of(read_via_port(model, STATUS), 63, 32) == 1


def test_read_response_format():
    word = read_response_word(0x34, 0xABCD, 0x01020304)
    assert field_of(word, 3, 0) == 2
    assert field_of(word, 15, 8) == 0x34
    assert field_of(word, 31, 16) == 0xABCD
    assert field_of(word, 63, 32) == 0x01020304
    assert word >> 64 == 0


@pytest.mark.parametrize("port", range(1, 8))
@pytest.mark.parametrize("maker", [lambda: config_write(SCRATCH, 5), lambda: config_read(SCRATCH, 1)])
def test_config_on_other_ports_dropped_without_beats(port, maker):
    model = BistreSC()
    flit = maker() | (1 << 51)
    model.accept(port, flit)
    # the next flit is a header, not a beat
    model.accept(port, partial_header(1, 0x004, 0x11, 1 << port, 1))
    assert model.read_register(DROPPED) == 1
    assert model.read_register(SCRATCH) == 0
    assert len(model.egress) == 1


@pytest.mark.parametrize("kind", [0] + list(range(4, 16)))
def test_reserved_type_dropped_without_beats(kind):
    model = BistreSC()
    model.accept(3, kind | (1 << 51))
    model.accept(3, partial_header(1, 0x001, 0x22, 1 << 3, 2))
    assert model.read_register(DROPPED) == 1
    assert len(model.egress) == 1


@pytest.mark.parametrize("state", [5, 6, 7])
def test_reserved_state_dropped_without_beats(state):
    model = BistreSC()
    model.accept(2, partial_header(1, 0x002, 0x33, 1 << 2, state, line=True))
    model.accept(2, partial_header(1, 0x002, 0x33, 1 << 2, 1))
    assert model.read_register(DROPPED) == 1
    assert len(model.egress) == 1


def test_counters_wrap_at_32_bits():
    model = BistreSC()
    model.dropped = 0xFFFFFFFF
    model.accept(5, 0xF)
    assert model.read_register(DROPPED) == 0


def test_disable_holds_partials_and_config_behind_them():
    model = BistreSC()
    model.accept(0, config_write(CTRL, 0))
    model.accept(1, partial_header(1, 0x001, 0x44, 1 << 1, 1))
    assert model.egress == []
    model.accept(0, partial_header(1, 0x005, 0x45, 1 << 0, 1))
    model.accept(0, config_write(SCRATCH, 0x77))
    assert model.read_register(SCRATCH) == 0
    model.write(CTRL, 1)
    assert model.read_register(SCRATCH) == 0x77
    assert len(model.egress) == 2


def test_core_reset_clears_registers_counters_and_records():
    model = BistreSC()
    model.accept(0, config_write(SCRATCH, 3))
    model.accept(4, 0x0)
    model.accept(1, partial_header(2, 0x008, 0x1, 0x03, 1))
    model.core_reset()
    assert model.read_register(SCRATCH) == 0
    assert model.read_register(DROPPED) == 0
    # the half-merged record is gone: die 0 alone no longer completes it
    model.accept(0, partial_header(2, 0x008, 0x1, 0x03, 1))
    assert [record for record in model.egress if not record.optional] == []


def test_core_reset_restarts_beat_count():
    model = BistreSC()
    model.accept(6, partial_header(1, 0x003, 0x9, 1 << 6, 4, line=True))
    model.accept(6, 0x1111)
    model.core_reset()
    model.accept(6, partial_header(1, 0x003, 0x9, 1 << 6, 1))
    assert len(model.egress) == 1
    assert field_of(model.egress[0].words[0], 51, 48) == 1


# DROP_PORTS
RESERVED_TYPE = 0x7
RESERVED_STATE = partial_header(1, 0x010, 0x5, 0xFF, 6)


def drop_ports(model):
    return model.read_register(DROP_PORTS)


def read_value(model, address):
    return field_of(read_via_port(model, address), 63, 32)


def test_drop_ports_reset_value():
    assert drop_ports(BistreSC()) == 0


@pytest.mark.parametrize("port", range(8))
@pytest.mark.parametrize("flit", [RESERVED_TYPE | (1 << 51), RESERVED_STATE])
def test_drop_sets_bit_of_its_port(port, flit):
    model = BistreSC()
    model.accept(port, flit)
    assert drop_ports(model) == 1 << port
    assert model.read_register(DROPPED) == 1


@pytest.mark.parametrize("port", range(1, 8))
def test_config_on_other_ports_sets_their_bit(port):
    model = BistreSC()
    model.accept(port, config_write(SCRATCH, 1))
    model.accept(port, config_read(SCRATCH, 2))
    assert drop_ports(model) == 1 << port
    assert model.read_register(SCRATCH) == 0


def test_partials_and_beats_set_nothing():
    model = BistreSC()
    model.accept(2, partial_header(1, 0x002, 0x33, 1 << 2, 4, line=True))
    for _ in range(4):
        model.accept(2, RESERVED_TYPE)
    model.accept(5, partial_header(1, 0x006, 0x33, 1 << 5, 1))
    assert drop_ports(model) == 0
    assert len(model.egress) == 2


def test_bits_gather_and_stay_set():
    model = BistreSC()
    for port in (6, 1, 6, 3):
        model.accept(port, RESERVED_TYPE)
    model.accept(6, partial_header(1, 0x004, 0x1, 1 << 6, 1))
    assert drop_ports(model) == 0x4A
    assert read_value(model, DROP_PORTS | 0x3) == 0x4A


def test_drops_on_all_ports_in_one_cycle():
    model = BistreSC()
    model.cycle({port: RESERVED_TYPE for port in range(8)})
    assert drop_ports(model) == 0xFF
    assert model.read_register(DROPPED) == 8


def test_write_one_clears_and_upper_bits_read_zero():
    model = BistreSC()
    model.cycle({port: RESERVED_TYPE for port in range(8)})
    model.accept(0, config_write(DROP_PORTS, 0))
    model.accept(0, config_write(DROP_PORTS, 0xFFFF_FF00))
    assert drop_ports(model) == 0xFF
    model.accept(0, config_write(DROP_PORTS | 0x1, 0x5A))
    assert drop_ports(model) == 0xA5
    model.accept(0, config_write(DROP_PORTS, 0xFFFF_FFFF))
    assert read_value(model, DROP_PORTS) == 0


def test_other_writes_leave_it_alone():
    model = BistreSC()
    model.accept(4, RESERVED_TYPE)
    for address in (0x00, SCRATCH, DROPPED, 0x4C, 0x54, 0xFC):
        model.accept(0, config_write(address, 0xFFFF_FFFF))
    assert drop_ports(model) == 0x10


def test_unmapped_neighbours_still_read_zero():
    model = BistreSC()
    model.accept(3, RESERVED_TYPE)
    for address in range(0x54, 0x100, 4):
        assert read_value(model, address) == 0


def test_read_in_the_cycle_of_a_drop_sees_its_bit_but_not_its_count():
    model = BistreSC()
    model.cycle({0: config_read(DROP_PORTS, 1), 3: RESERVED_TYPE})
    model.cycle({0: config_read(DROPPED, 2), 5: RESERVED_TYPE})
    words = [field_of(record.words[0], 63, 32) for record in model.egress]
    assert words == [0x08, 1]
    assert drop_ports(model) == 0x28


def test_clear_and_drop_in_the_same_cycle_at_the_ports():
    model = BistreSC()
    model.cycle({0: config_write(DROP_PORTS, 0xFF), 2: RESERVED_TYPE})
    assert drop_ports(model) == 0


def test_drop_meeting_its_clear_keeps_its_bit():
    model = BistreSC()
    model.cycle({port: RESERVED_TYPE for port in (1, 4)})
    model.cycle({0: config_write(DROP_PORTS, 0x12)})
    model.cycle({4: RESERVED_TYPE})
    assert drop_ports(model) == 0x10


def test_drop_on_port_0_after_its_own_clear_keeps_its_bit():
    model = BistreSC()
    model.accept(0, RESERVED_TYPE)
    model.accept(0, config_write(DROP_PORTS, 0x01))
    assert drop_ports(model) == 0
    model.accept(0, RESERVED_TYPE)
    assert drop_ports(model) == 0x01


def test_drop_ports_resets():
    model = BistreSC()
    model.accept(7, RESERVED_TYPE)
    model.egress_reset()
    assert drop_ports(model) == 0x80
    model.core_reset()
    assert drop_ports(model) == 0
    model.accept(2, RESERVED_TYPE)
    assert drop_ports(model) == 0x04
