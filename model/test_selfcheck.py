import pytest

from .noise import syndrome_of_mask
from .test_tile import noisy_beats
from .top import TILES, Decoder


@pytest.mark.parametrize("probability, ctrl", [
    (0.005, (0,) * 8), (0.01, (0,) * 8), (0.01, (2, 3, 1, 0, 2, 1, 0, 0))])
def test_masks_explain_the_final_syndrome(probability, ctrl):
    beats, noises = noisy_beats(21, probability, 60)
    decoder = Decoder(ctrl).run(beats)
    failures = 0
    for t in range(TILES):
        total = 0
        for _, _, mask in decoder.packets[t]:
            total ^= mask
        error = noises[t].error_bits()
        assert syndrome_of_mask(total) == syndrome_of_mask(error)
        residual = total ^ error
        failures += sum((residual >> (13 * y)) & 1 for y in range(13)) % 2
    print(f"p {probability} ctrl {ctrl}: logical failures {failures} of {TILES}")
