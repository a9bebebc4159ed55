"""Cases taken from the protocol model's counterexamples and mutant traces."""

from bistre_sc_model import BistreSC, bank_counter_address, check_egress, field_of, partial_header

LINE_A = (0xA0, 0xA1, 0xA2, 0xA3)
LINE_B = (0xB0, 0xB1, 0xB2, 0xB3)


def send(model, port, epoch, snoop_id, expect, state, line=None):
    model.accept(port, partial_header(epoch, snoop_id, 0x0101, expect, state, line is not None))
    for beat in line or ():
        model.accept(port, beat)


def counter(model, bank, name):
    return model.read_register(bank_counter_address(bank, name))


# lost summary at the edge of the epoch window
def test_lost_summary_not_resent_by_same_epoch_repeat():
    model = BistreSC()
    send(model, 0, 7, 0x011, 0x03, 1)
    send(model, 1, 7, 0x011, 0x03, 1)
    model.egress_reset()
    send(model, 0, 7, 0x011, 0x03, 1)
    send(model, 1, 7, 0x011, 0x03, 1)
    assert counter(model, 1, "repeats") == 2
    assert len(model.egress) == 1 and model.egress[0].optional


def test_retry_one_epoch_past_a_lost_summary_reopens():
    model = BistreSC()
    send(model, 0, 7, 0x011, 0x03, 1)
    send(model, 1, 7, 0x011, 0x03, 1)
    model.egress_reset()
    send(model, 0, 8, 0x011, 0x03, 1)
    send(model, 1, 8, 0x011, 0x03, 1)
    lost, retried = model.egress
    check_egress(model.egress, list(retried.words))
    assert field_of(retried.words[0], 7, 4) == 8


def test_epoch_eight_past_the_record_is_stale():
    model = BistreSC()
    send(model, 0, 0, 0x011, 0x01, 1)
    send(model, 0, 8, 0x011, 0x01, 1)
    assert counter(model, 1, "stale") == 1
    assert len(model.egress) == 1


# completion queue admission: a stream of completing partials to one bank
def test_nine_back_to_back_completions_in_one_bank_keep_order():
    model = BistreSC()
    snoop_ids = [(index << 2) | 2 for index in range(9)]
    for number, snoop_id in enumerate(snoop_ids):
        port = number % 8
        send(model, port, 1, snoop_id, 1 << port, 1)
    assert [field_of(record.words[0], 16, 8) for record in model.egress] == snoop_ids
    words = [word for record in model.egress for word in record.words]
    check_egress(model.egress, words)


# line ownership when a snoop ID is reused (line kept at completion)
def test_reused_id_does_not_free_the_line_that_left_with_its_summary():
    model = BistreSC()
    send(model, 0, 1, 0x021, 0x01, 4, line=LINE_A)
    send(model, 1, 1, 0x031, 0x02, 4, line=LINE_B)
    send(model, 0, 2, 0x021, 0x03, 1)
    send(model, 1, 2, 0x021, 0x03, 1)
    assert counter(model, 1, "freed") == 0
    first, other, reused = model.egress
    assert first.words[1:] == (0xA0 | 0xA1 << 128, 0xA2 | 0xA3 << 128)
    assert other.words[1:] == (0xB0 | 0xB1 << 128, 0xB2 | 0xB3 << 128)
    assert len(reused.words) == 1
    assert model.lines_held == 0


# a repeated header with a line while the record holds one (pointer reserve)
def test_repeated_line_header_is_freed_and_first_line_kept():
    model = BistreSC()
    send(model, 1, 3, 0x041, 0x03, 3, line=LINE_A)
    send(model, 1, 3, 0x041, 0x03, 3, line=LINE_B)
    assert counter(model, 1, "repeats") == 1
    assert counter(model, 1, "freed") == 1
    send(model, 0, 3, 0x041, 0x03, 1)
    ((header, low, high),) = (record.words for record in model.egress)
    assert field_of(header, 50, 48) == 3
    assert low == 0xA0 | 0xA1 << 128


# back-to-back partials to one record, as in the pipeline forwarding traces
def test_partials_to_one_record_fold_in_arrival_order():
    model = BistreSC()
    send(model, 1, 0, 0x006, 0x03, 4, line=LINE_A)
    send(model, 0, 1, 0x006, 0x01, 1)
    send(model, 1, 1, 0x006, 0x01, 1)
    send(model, 0, 1, 0x006, 0x01, 1)
    assert counter(model, 2, "freed") == 1
    assert counter(model, 2, "protocol") == 1
    assert counter(model, 2, "repeats") == 1
    ((header,),) = (record.words for record in model.egress)
    assert field_of(header, 7, 4) == 1
    assert field_of(header, 47, 40) == 0x01
