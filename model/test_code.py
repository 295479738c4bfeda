import random

import gf
import northing_model as model


def test_field():
    assert gf.alpha_power(8) == 0x1D
    assert len(set(gf.EXP[:255])) == 255
    rng = random.Random(1)
    for _ in range(1000):
        a = rng.randrange(1, 256)
        b = rng.randrange(1, 256)
        assert gf.div(gf.mul(a, b), b) == a
        product = 0
        for bit in range(8):
            if b >> bit & 1:
                product ^= a << bit
        for bit in range(15, 7, -1):
            if product >> bit & 1:
                product ^= model.gf.POLYNOMIAL << (bit - 8)
        assert product == gf.mul(a, b)


def test_layout():
    line = 1 << (40 * 3 + 4 * 2 + 1)
    assert model.symbol(line, 1, 2) == 0x20
    line = 1 << (40 * 2 + 4 * 9 + 3)
    assert model.symbol(line, 1, 9) == 0x08
    rng = random.Random(2)
    for _ in range(20):
        line = rng.getrandbits(model.LINE_BITS)
        assert model.line_from_symbols(model.line_symbols(line)) == line
        data = rng.getrandbits(model.DATA_BITS)
        assert model.data_from_symbols(model.data_symbols(data)) == data
    # host byte n is the symbol of codeword n/8, device n%8
    data = 0xA5 << (8 * 21)
    assert model.symbol(model.encode(data), 2, 5) == 0xA5


def test_encoder_and_clean_decode():
    rng = random.Random(3)
    for _ in range(200):
        data = rng.getrandbits(model.DATA_BITS)
        line = model.encode(data)
        for codeword in model.line_symbols(line):
            assert model.syndromes(codeword) == (0, 0)
        assert model.decode(line) == model.Decoded(model.CLASS_CLEAN, 0, 0, data)
    assert model.encode(0) == 0


def test_poison_without_fault():
    rng = random.Random(4)
    for data in [0, (1 << 512) - 1] + [rng.getrandbits(512) for _ in range(50)]:
        line = model.encode(data, poison=True)
        result = model.decode(line)
        # poison returns the data symbols as read, signature included
        as_read = data ^ model.data_from_symbols(model.line_symbols(model.POISON_MASK))
        assert model.data_from_symbols(model.line_symbols(line)) == as_read
        assert result == model.Decoded(model.CLASS_POISON, model.NO_DEVICE, 8, as_read)
        assert result.poison


def test_single_symbol_errors():
    rng = random.Random(5)
    for _ in range(300):
        data = rng.getrandbits(model.DATA_BITS)
        line = model.encode(data)
        device = rng.randrange(model.DEVICES)
        codewords = rng.sample(range(model.CODEWORDS), rng.randint(1, 8))
        symbols = model.line_symbols(line)
        for j in codewords:
            symbols[j][device] ^= rng.randrange(1, 256)
        result = model.decode(model.line_from_symbols(symbols))
        assert result == model.Decoded(model.CLASS_CORRECTED, device, len(codewords), data)
        assert not result.poison


def test_errors_on_two_devices_are_uncorrectable():
    rng = random.Random(6)
    for _ in range(300):
        data = rng.getrandbits(model.DATA_BITS)
        symbols = model.line_symbols(model.encode(data))
        first, second = rng.sample(range(model.DEVICES), 2)
        # different codewords: each locates, but not the same device
        j_first, j_second = rng.sample(range(model.CODEWORDS), 2)
        symbols[j_first][first] ^= rng.randrange(1, 256)
        symbols[j_second][second] ^= rng.randrange(1, 256)
        read = model.line_from_symbols(symbols)
        result = model.decode(read)
        assert result.line_class == model.CLASS_UNCORRECTABLE
        assert result.device == model.NO_DEVICE
        assert result.error_codewords == 2
        assert result.data == model.data_from_symbols(model.line_symbols(read))


def test_check_device_error_returns_data_unchanged():
    data = 0x1234
    symbols = model.line_symbols(model.encode(data))
    for j in range(model.CODEWORDS):
        symbols[j][9] ^= 0x55
    result = model.decode(model.line_from_symbols(symbols))
    assert result == model.Decoded(model.CLASS_CORRECTED, 9, 8, data)
