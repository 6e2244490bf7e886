# Clip count of respin B1 with a step in every cycle with a clip, stalled or not
s/count_step <= ~reset & (|lane_clip) & advance;/count_step <= ~reset \& (|lane_clip);/
