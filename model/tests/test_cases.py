# ==============================================================================
# test_cases.py : committed testbench cases against their generator
# ==============================================================================

import gen_cases
from pucch_model.channel import stream_beats
from pucch_model.config import Config
from pucch_model.demodulator import demodulate
from pucch_model.taps import taps_table


def test_cases_match_generator(tmp_path):
    names = list(gen_cases.CASE_BUILDERS)
    sizes = gen_cases.generate(tmp_path, names)
    for name, counts in sizes.items():
        for count, (stem, _, limit) in zip(counts, gen_cases.FILES):
            assert 0 < count <= limit, f"{name}/{stem}.hex has {count} entries"
    assert gen_cases.compare(tmp_path, gen_cases.CASES, names) == []


def test_window_setups_give_other_words():
    # A user that starts on the wrong setup of the clk_cfg reset window must change every LLR word and the report
    traffic = gen_cases.window_case()
    beats = stream_beats(traffic.streams)
    reset_values = Config(taps=taps_table())
    outputs = []
    for config in (gen_cases.CASE_BUILDERS["window_a"][1](), gen_cases.CASE_BUILDERS["window_b"][1](), reset_values):
        llrs, reports = demodulate(traffic.descriptors, beats, config)
        outputs.append(([word for _, word in llrs], reports))
    for first in range(3):
        for second in range(first + 1, 3):
            words = zip(outputs[first][0], outputs[second][0])
            assert all(one != other for one, other in words), f"setups {first} and {second} share an LLR word"
            assert outputs[first][1] != outputs[second][1], f"setups {first} and {second} give one report"
