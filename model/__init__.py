from .crc import crc16_bits, crc16_bytes, crc16_ccitt_false
from .frames import (build_input_frame, build_output_frame, cut_output_frame, flip_bits, frame_hex,
                     next_xing, parse_input_frame, parse_output_frame, truncate_frame)
from .tpg_model import (EventInput, EventOutput, LaneInput, Model, Receiver, TpgMap, cell_key,
                        core_reset_effect, key_energy, key_local_id, load_map)
