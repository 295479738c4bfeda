import random

import gen_signature_pkg
import gen_vectors
import northing_model as model


def test_signature_package_is_current():
    assert gen_signature_pkg.OUTPUT.read_text() == gen_signature_pkg.render()


def test_vector_files_are_current():
    rng = random.Random(2024)
    decoder = gen_vectors.render_decoder(gen_vectors.decoder_cases(rng))
    encoder = gen_vectors.render_encoder(gen_vectors.encoder_cases(rng))
    assert (gen_vectors.CASES / "decoder_vectors.hex").read_text() == decoder
    assert (gen_vectors.CASES / "encoder_vectors.hex").read_text() == encoder


def words(name):
    for text in (gen_vectors.CASES / name).read_text().splitlines():
        if not text.startswith("//"):
            yield int(text.split()[0], 16), text.split("//")[1].strip()


def test_decoder_vectors_cover_every_class():
    seen = set()
    for word, label in words("decoder_vectors.hex"):
        line = word >> 524
        result = model.decode(line)
        assert (word >> 520) & 0xF == result.line_class, label
        assert (word >> 516) & 0xF == result.device, label
        assert (word >> 512) & 0xF == result.error_codewords, label
        assert word & ((1 << 512) - 1) == result.data, label
        seen.add(result.line_class)
    assert seen == {0, 1, 2, 3}


def test_encoder_vectors():
    for word, label in words("encoder_vectors.hex"):
        poison = word >> 1152
        data = (word >> 640) & ((1 << 512) - 1)
        assert word & ((1 << 640) - 1) == model.encode(data, bool(poison)), label
