import itertools
import random

import pytest

import gf
import northing_model as model
import signature_search as search

ALL_ONES = (1 << model.DATA_BITS) - 1
STATIC_FAULTS = ("stuck0", "stuck1", "inverted")


def static_fault_misreads(signature, poison_mask):
    """Cases of one failed device on all-zero and all-one lines that read wrongly."""
    misreads = []
    for data, device, fault in itertools.product((0, ALL_ONES), range(model.DEVICES), STATIC_FAULTS):
        clean = model.encode(data)
        read = model.fail_device(clean, device, fault)
        result = model.decode(read, signature)
        if read == clean:
            expected = (model.CLASS_CLEAN, 0)
        else:
            expected = (model.CLASS_CORRECTED, device)
        if (result.line_class, result.device) != expected or result.data != data:
            misreads.append(("clean", data == ALL_ONES, device, fault, result))
        read = model.fail_device(clean ^ poison_mask, device, fault)
        result = model.decode(read, signature)
        if result.line_class != model.CLASS_POISON:
            misreads.append(("poisoned", data == ALL_ONES, device, fault, result))
    return misreads


def test_signature_matches_search():
    assert search.SIGNATURE_POSITIONS == model.SIGNATURE_POSITIONS
    assert search.signature_values(250, 5, 128) == model.SIGNATURE_VALUES


def test_signature_placement():
    pairs = model.SIGNATURE_POSITIONS
    assert len(set(pairs)) == model.CODEWORDS
    assert all(first < second for first, second in pairs)
    uses = [sum(device in pair for pair in pairs) for device in range(model.DEVICES)]
    assert max(uses) <= 2
    values = [value for pair in model.SIGNATURE_VALUES for value in pair]
    assert 0 not in values
    assert len(set(values)) == 16


def test_signature_hard_rules_and_merit():
    syndromes = search.signature_syndromes(model.SIGNATURE_VALUES)
    assert syndromes == model.SIGNATURE_SYNDROMES
    k = search.fit_values(syndromes)
    assert search.meets_hard_rules(syndromes, k)
    merit, _ = search.merit_all_scales(search.fit_values(search.signature_syndromes(
        search.signature_values(0, 5, 128))), search.pin_fault_tables())
    assert tuple(merit[250]) == (4, 3, 6)


def test_single_static_fault_on_zero_and_one_lines():
    assert static_fault_misreads(model.SIGNATURE_SYNDROMES, model.POISON_MASK) == []


def test_review_case_on_check_devices_is_caught():
    # one signature for all codewords on devices 8 and 9, with T chosen so that a
    # stuck-at-1 device 0 on an all-zero line fits device 1 in every codeword
    t0 = 0x01
    t1 = gf.mul(0xFF, model.POSITION_ALPHA[0] ^ model.POSITION_ALPHA[1]) ^ gf.mul(model.POSITION_ALPHA[1], t0)
    value9 = gf.div(t1 ^ gf.mul(model.POSITION_ALPHA[8], t0), model.POSITION_ALPHA[8] ^ model.POSITION_ALPHA[9])
    value8 = t0 ^ value9
    symbols = [[0] * 8 + [value8, value9] for _ in range(model.CODEWORDS)]
    mask = model.line_from_symbols(symbols)
    signature = [model.syndromes(codeword) for codeword in symbols]
    misreads = static_fault_misreads(signature, mask)
    assert ("clean", False, 0, "stuck1") in [case[:4] for case in misreads]
    assert not search.meets_hard_rules(signature, search.fit_values(signature))


def test_poisoned_line_with_one_failed_device_reads_poison():
    rng = random.Random(11)
    for trial in range(40):
        data = rng.getrandbits(model.DATA_BITS)
        stored = model.encode(data, poison=True)
        for device, fault in itertools.product(range(model.DEVICES), model.FAULT_KINDS):
            read = model.fail_device(stored, device, fault, rng.getrandbits(model.LINE_BITS))
            result = model.decode(read)
            assert result.line_class == model.CLASS_POISON
            errors = [model.symbol(read ^ stored, j, device) for j in range(model.CODEWORDS)]
            assert result.device == (device if any(errors) else model.NO_DEVICE)
            assert result.data == model.data_from_symbols(model.line_symbols(read))


def expected_single_fault(data, stored, read, device):
    errors = [model.symbol(read ^ stored, j, device) for j in range(model.CODEWORDS)]
    if not any(errors):
        return model.CLASS_CLEAN, 0, data
    if errors in model.poison_lookalike_errors(device).values():
        return model.CLASS_POISON, None, None
    return model.CLASS_CORRECTED, device, data


def test_clean_line_with_one_failed_device_is_corrected():
    rng = random.Random(12)
    for trial in range(40):
        data = rng.getrandbits(model.DATA_BITS)
        stored = model.encode(data)
        for device, fault in itertools.product(range(model.DEVICES), model.FAULT_KINDS):
            read = model.fail_device(stored, device, fault, rng.getrandbits(model.LINE_BITS))
            line_class, located, corrected = expected_single_fault(data, stored, read, device)
            result = model.decode(read)
            assert result.line_class == line_class
            if line_class != model.CLASS_POISON:
                assert (result.device, result.data) == (located, corrected)


@pytest.mark.parametrize("device", [0, 5, 8, 9])
def test_clean_line_that_matches_a_lookalike_reads_poison(device):
    # the one exception: a stuck-at-0 device whose stored symbols equal a lookalike pattern
    located = (device + 3) % model.DEVICES
    pattern = model.poison_lookalike_errors(device)[located]
    rng = random.Random(device)
    if device < model.DATA_DEVICES:
        symbols = model.data_symbols(rng.getrandbits(model.DATA_BITS))
        for j in range(model.CODEWORDS):
            symbols[j][device] = pattern[j]
        data = model.data_from_symbols(symbols)
    else:
        # choose data symbol 0 so that the check symbol on this device equals the pattern
        symbols = model.data_symbols(rng.getrandbits(model.DATA_BITS))
        for j in range(model.CODEWORDS):
            for value in range(256):
                symbols[j][0] = value
                if model.encode_codeword(symbols[j])[device] == pattern[j]:
                    break
        data = model.data_from_symbols(symbols)
    stored = model.encode(data)
    assert [model.symbol(stored, j, device) for j in range(model.CODEWORDS)] == pattern
    result = model.decode(model.fail_device(stored, device, "stuck0"))
    assert (result.line_class, result.device) == (model.CLASS_POISON, located)


def test_lookalike_patterns_are_not_constant_or_pin_shaped():
    for device in range(model.DEVICES):
        for pattern in model.poison_lookalike_errors(device).values():
            assert 0 not in pattern
            assert len(set(pattern)) == model.CODEWORDS
            for pins in itertools.combinations(range(4), 3):
                assert not all(value in search.pin_values(pins) for value in pattern)


def test_pin_faults_never_misread():
    rng = random.Random(13)
    pin_sets = [pins for size in (1, 2, 3) for pins in itertools.combinations(range(4), size)]
    for trial in range(20):
        data = rng.getrandbits(model.DATA_BITS)
        for poison in (False, True):
            stored = model.encode(data, poison)
            for device in range(model.DEVICES):
                pins = rng.choice(pin_sets)
                fault = rng.choice(model.FAULT_KINDS)
                read = model.fail_device(stored, device, fault, rng.getrandbits(model.LINE_BITS), pins)
                result = model.decode(read)
                if poison:
                    assert result.line_class == model.CLASS_POISON
                else:
                    assert result.line_class in (model.CLASS_CLEAN, model.CLASS_CORRECTED)
                    assert result.data == data


def test_two_static_faults_on_zero_and_one_lines():
    # two failed devices: a poisoned line never reads clean or corrected, a clean one never poison
    for data in (0, ALL_ONES):
        for poison in (False, True):
            stored = model.encode(data, poison)
            for (first, second), faults in itertools.product(
                    itertools.combinations(range(model.DEVICES), 2),
                    itertools.product(STATIC_FAULTS, repeat=2)):
                read = model.fail_device(model.fail_device(stored, first, faults[0]), second, faults[1])
                result = model.decode(read)
                if poison:
                    assert result.line_class in (model.CLASS_POISON, model.CLASS_UNCORRECTABLE)
                else:
                    assert result.line_class != model.CLASS_POISON


def test_two_single_pin_faults_on_random_lines():
    rng = random.Random(14)
    for trial in range(300):
        data = rng.getrandbits(model.DATA_BITS)
        poison = bool(trial & 1)
        stored = model.encode(data, poison)
        first, second = rng.sample(range(model.DEVICES), 2)
        read = stored
        for device in (first, second):
            read = model.fail_device(read, device, rng.choice(model.FAULT_KINDS),
                                     rng.getrandbits(model.LINE_BITS), (rng.randrange(4),))
        result = model.decode(read)
        if poison:
            assert result.line_class in (model.CLASS_POISON, model.CLASS_UNCORRECTABLE)
        else:
            assert result.line_class != model.CLASS_POISON
