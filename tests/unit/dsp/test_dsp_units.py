# ============================================================================
# test_dsp_units.py
# Pytest entry for the signal-processing unit benches
# ============================================================================
import pytest

from units import TESTS


@pytest.mark.parametrize("name", list(TESTS))
def test_unit(name):
    errors = TESTS[name](False, 1)
    assert not errors, "\n".join(errors[:8])


@pytest.mark.parametrize("name", ["mode_cost", "pred_chroma", "fwd8x8"])
def test_flipped_input_is_caught(name):
    assert TESTS[name](True, 1)
