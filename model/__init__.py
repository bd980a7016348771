"""Reference model of Foshan-ADP."""

from .adp_model import (AdpModel, UserResult, estimate_beats, result_samples, pack_sample, unpack_sample,
                        pack_state, unpack_state, predictor_step)
from .engine import twiddle, twiddle_table, transform, natural_order, bitrev
from .grid import GridError, GridMaps, replay, check_grid
