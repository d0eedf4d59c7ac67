import numpy as np
import pytest

import accuracy
import dds_model


@pytest.fixture(scope="module", params=[128, 256, 512, "committed"])
def table(request):
    if request.param == "committed":
        return dds_model.load_table()
    return dds_model.table_for_depth(request.param)


def test_peak_error(table):
    error = accuracy.peak_error(table)
    print(f"depth {len(table.values)}: peak error {error:.3f} LSB")
    assert error <= accuracy.PEAK_ERROR_LIMIT


def test_sfdr(table):
    figure = accuracy.sfdr(table)
    print(f"depth {len(table.values)}: SFDR {figure:.1f} dBc")
    assert figure >= accuracy.SFDR_LIMIT


def test_magnitude_never_above_full_scale(table):
    frac_w = table.frac_w
    last = (1 << frac_w) - 1
    top = table.values + ((table.slopes * last + (1 << (frac_w - 1))) >> frac_w)
    assert top.max() <= 1 << 17
    assert table.values.min() >= 0


def test_quarter_symmetry(table):
    ph = np.arange(1 << 18, dtype=np.int64)
    first = dds_model.sine(ph << 28, table)
    second = dds_model.sine(((1 << 19) - 1 - ph) << 28, table)
    third = dds_model.sine(((1 << 19) + ph) << 28, table)
    assert (first == second).all()
    assert (first == -third).all()
