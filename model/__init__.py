# PRACH combiner reference model package

from .prach_model import *  # noqa: F401,F403
