import pytest

from bistre_sc_model import (
    BistreSC,
    bank_counter_address,
    check_egress,
    config_read,
    field_of,
    parse_egress,
    partial_header,
    summary_words,
    Record,
)

LINE = (0x0F0E0D0C0B0A09080706050403020100, 0x1F1E1D1C1B1A19181716151413121110,
        0x2F2E2D2C2B2A29282726252423222120, 0x3F3E3D3C3B3A39383736353433323130)


def send(model, port, epoch, snoop_id, expect, state, line=None, requester=0x1234):
    model.accept(port, partial_header(epoch, snoop_id, requester, expect, state, line is not None))
    for beat in line or ():
        model.accept(port, beat)


def counter(model, bank, name):
    return model.read_register(bank_counter_address(bank, name))


def summaries(model):
    return [record.words for record in model.egress]


def test_summary_fields_and_line_halves():
    model = BistreSC()
    send(model, 2, 5, 0x1A6, 0x0C, 1, requester=0xBEEF)
    send(model, 3, 5, 0x1A6, 0x0C, 4, line=LINE)
    ((header, low, high),) = summaries(model)
    assert field_of(header, 3, 0) == 1
    assert field_of(header, 7, 4) == 5
    assert field_of(header, 16, 8) == 0x1A6
    assert field_of(header, 23, 17) == 0
    assert field_of(header, 39, 24) == 0xBEEF
    assert field_of(header, 47, 40) == 0x0C
    assert field_of(header, 50, 48) == 4
    assert field_of(header, 51, 51) == 1
    assert field_of(header, 55, 52) == 2
    assert header >> 56 == 0
    assert low == LINE[0] | LINE[1] << 128
    assert high == LINE[2] | LINE[3] << 128


@pytest.mark.parametrize("order", [(0, 1, 2), (2, 1, 0), (1, 2, 0)])
def test_state_is_strongest_in_any_order(order):
    states = {0: 1, 1: 3, 2: 2}
    model = BistreSC()
    for port in order:
        send(model, port, 1, 0x010, 0x07, states[port])
    ((header,),) = summaries(model)
    assert field_of(header, 50, 48) == 3
    assert field_of(header, 55, 52) == 3


def test_single_die_snoop_completes_at_once():
    model = BistreSC()
    send(model, 7, 0, 0x0FF, 0x80, 2)
    assert len(model.egress) == 1


def test_repeat_dropped_counted_and_its_line_freed():
    model = BistreSC()
    send(model, 0, 3, 0x005, 0x03, 4, line=LINE)
    send(model, 0, 3, 0x005, 0x03, 4, line=LINE)
    assert counter(model, 1, "repeats") == 1
    assert counter(model, 1, "freed") == 1
    send(model, 1, 3, 0x005, 0x03, 1)
    send(model, 1, 3, 0x005, 0x03, 1)
    assert counter(model, 1, "repeats") == 2
    assert len(model.egress) == 1
    assert field_of(model.egress[0].words[0], 55, 52) == 2


def test_stale_partial_dropped_and_counted():
    model = BistreSC()
    send(model, 0, 4, 0x002, 0x03, 1)
    send(model, 1, 3, 0x002, 0x03, 1)
    assert counter(model, 2, "stale") == 1
    assert model.egress == []


@pytest.mark.parametrize("record_epoch,partial_epoch,newer", [
    (15, 0, True), (15, 6, True), (15, 7, False), (0, 8, False), (0, 7, True), (9, 1, False),
])
def test_epoch_compare_modulo_16(record_epoch, partial_epoch, newer):
    model = BistreSC()
    send(model, 0, record_epoch, 0x003, 0x03, 1)
    send(model, 1, partial_epoch, 0x003, 0x03, 1)
    if newer:
        assert counter(model, 3, "stale") == 0
        send(model, 0, partial_epoch, 0x003, 0x03, 1)
        assert len(model.egress) == 1
        assert field_of(model.egress[0].words[0], 7, 4) == partial_epoch
    else:
        assert counter(model, 3, "stale") == 1


def test_newer_epoch_reopens_and_frees_open_line():
    model = BistreSC()
    send(model, 1, 2, 0x00C, 0x03, 4, line=LINE)
    send(model, 1, 3, 0x00C, 0x03, 4, line=LINE)
    assert counter(model, 0, "freed") == 1
    send(model, 0, 3, 0x00C, 0x03, 1)
    ((header, _, _),) = summaries(model)
    assert field_of(header, 7, 4) == 3


def test_done_record_recognizes_late_repeat_and_reopens_on_newer_epoch():
    model = BistreSC()
    send(model, 4, 1, 0x020, 0x10, 2)
    send(model, 4, 1, 0x020, 0x10, 2)
    assert counter(model, 0, "repeats") == 1
    send(model, 4, 2, 0x020, 0x10, 2)
    assert [field_of(words[0], 7, 4) for words in summaries(model)] == [1, 2]


def test_die_outside_mask_is_protocol_error():
    model = BistreSC()
    send(model, 5, 1, 0x001, 0x03, 1, line=LINE)
    assert counter(model, 1, "protocol") == 1
    assert counter(model, 1, "freed") == 1
    send(model, 0, 1, 0x001, 0x03, 1)
    send(model, 5, 1, 0x001, 0x03, 1)
    assert counter(model, 1, "protocol") == 2
    assert model.egress == []


def test_mask_mismatch_counted_but_merged_with_record_mask():
    model = BistreSC()
    send(model, 0, 1, 0x001, 0x03, 1)
    send(model, 1, 1, 0x001, 0x07, 1)
    assert counter(model, 1, "protocol") == 1
    ((header,),) = summaries(model)
    assert field_of(header, 47, 40) == 0x03


def test_second_line_counted_freed_and_first_line_kept():
    other = tuple(value ^ (1 << 100) for value in LINE)
    model = BistreSC()
    send(model, 0, 1, 0x001, 0x07, 4, line=LINE)
    send(model, 1, 1, 0x001, 0x07, 3, line=other)
    send(model, 2, 1, 0x001, 0x07, 1)
    assert counter(model, 1, "protocol") == 1
    assert counter(model, 1, "freed") == 1
    ((header, low, high),) = summaries(model)
    assert (low, high) == (LINE[0] | LINE[1] << 128, LINE[2] | LINE[3] << 128)


def test_banks_follow_snoop_id_bits():
    model = BistreSC()
    for bank in range(4):
        send(model, 0, 1, (0x40 << 2) | bank, 0x01, 1)
        send(model, 0, 1, (0x40 << 2) | bank, 0x01, 1)
    assert [counter(model, bank, "repeats") for bank in range(4)] == [1, 1, 1, 1]


def test_check_egress_accepts_free_order_and_rejects_bad_streams():
    model = BistreSC()
    send(model, 0, 1, 0x004, 0x01, 1)
    send(model, 0, 1, 0x008, 0x01, 1)
    send(model, 0, 1, 0x005, 0x01, 4, line=LINE)
    send(model, 0, 2, 0x004, 0x01, 1)
    words = [word for record in model.egress for word in record.words]
    first, other, bank1, reopened = (record.words for record in model.egress)
    check_egress(model.egress, list(bank1 + other + first + reopened))
    with pytest.raises(AssertionError):
        check_egress(model.egress, list(reopened + other + first + bank1))
    with pytest.raises(AssertionError):
        check_egress(model.egress, words + list(first))
    with pytest.raises(AssertionError):
        check_egress(model.egress, words[:-1])
    with pytest.raises(ValueError):
        parse_egress(words[:-1] + [bank1[0]])


def test_egress_reset_makes_held_summaries_optional():
    model = BistreSC()
    send(model, 0, 1, 0x004, 0x01, 1)
    model.egress_reset()
    send(model, 0, 2, 0x004, 0x01, 1)
    first, second = model.egress
    check_egress(model.egress, list(second.words))
    check_egress(model.egress, list(first.words + second.words))
    with pytest.raises(AssertionError):
        check_egress(model.egress, list(first.words))


def test_summary_words_builder_matches_model():
    record = Record(status="done", epoch=9, requester=0xAAAA, expect=0x81, received=0x81, state=2)
    (word,) = summary_words(0x1FF, record, None)
    assert field_of(word, 55, 52) == 2
    assert field_of(word, 16, 8) == 0x1FF


def test_cycle_input_matches_ordered_list():
    by_cycle = BistreSC()
    by_cycle.cycle({0: partial_header(1, 0x010, 0x1, 0x03, 1), 1: partial_header(1, 0x010, 0x1, 0x03, 2)})
    by_list = BistreSC()
    by_list.run([(1, partial_header(1, 0x010, 0x1, 0x03, 2)), (0, partial_header(1, 0x010, 0x1, 0x03, 1))])
    assert [record.words for record in by_cycle.egress] == [record.words for record in by_list.egress]


def test_check_egress_rejects_repeated_read_response():
    model = BistreSC()
    model.accept(0, config_read(0x04, 0x12))
    model.accept(0, config_read(0x08, 0x13))
    words = [record.words[0] for record in model.egress]
    check_egress(model.egress, words[::-1])
    with pytest.raises(AssertionError):
        check_egress(model.egress, words + words[:1])
