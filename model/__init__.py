# ============================================================================
# __init__.py
# Reference model of the encoder
# ============================================================================
from .ienc_model import (ActivityMap, FrameResult, Settings, activity_map, encode_frame,
                         flat_map, mb_beats, minimum_frame_words, pause_cuts)
