# ==============================================================================
# test_cases.py : committed testbench cases against their generator
# ==============================================================================

import gen_cases


def test_cases_match_generator(tmp_path):
    names = list(gen_cases.CASE_BUILDERS)
    sizes = gen_cases.generate(tmp_path, names)
    for name, counts in sizes.items():
        for count, (stem, _, limit) in zip(counts, gen_cases.FILES):
            assert 0 < count <= limit, f"{name}/{stem}.hex has {count} entries"
    assert gen_cases.compare(tmp_path, gen_cases.CASES, names) == []
