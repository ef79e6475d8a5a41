import pytest

from estimator import STATE_FRACTION, broadcast, smoother_update


def settle(estimate, mu, state, cycles):
    for _ in range(cycles):
        state = smoother_update(state, estimate, mu)
    return state


def settle_without_fraction(estimate, mu, state, cycles):
    for _ in range(cycles):
        state = state + ((estimate - state) >> mu)
    return state


# CONSTANT ESTIMATE AT MU = 6

@pytest.mark.parametrize("target", [100, -100])
@pytest.mark.parametrize("start", [0, 300, -300])
def test_converges_within_one_lsb(target, start):
    state = settle(target, 6, start << STATE_FRACTION, 1000)
    assert abs(broadcast(state, 1) - target) <= 1


def test_without_extra_fraction_stops_short():
    assert settle_without_fraction(100, 6, 0, 1000) == 37
    assert settle_without_fraction(-100, 6, 0, 1000) == -100


def test_settled_state_is_stable():
    for target in (100, -100):
        state = settle(target, 6, 0, 1000)
        assert smoother_update(state, target, 6) == state
        assert broadcast(state, 1) == target


# EVERY MU AND THE RAILS

@pytest.mark.parametrize("mu", range(8))
def test_every_mu_reaches_the_rails(mu):
    for target in (32767, -32768, 1, -1):
        state = settle(target, mu, 0, 40 << mu)
        assert abs(broadcast(state, 1) - target) <= 1


def test_mu_zero_settles_at_once():
    assert broadcast(smoother_update(12345 << STATE_FRACTION, -524, 0), 1) == -524
