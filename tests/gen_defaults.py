#!/usr/bin/env python3
import gen_cases

WIDTH = 4096
ROWS = 4
# beats into the fifth row, enough to push the last pair of output row 1 through the pipeline
EXTRA_BEATS = 64


def defaults():
    """A frame on the configuration that a core reset leaves, cut after its first output rows.

    The case has no configuration record, so the frame is 4,096 columns wide and 4,320 rows high. Its
    first rows are sent in full and the rest never comes, because the whole frame would take some
    nine million cycles. The model lists every output line whose input was accepted, and the last
    one only in part.
    """
    stimulus = gen_cases.Stimulus(10)
    values = stimulus.frame_beats(gen_cases.picture(WIDTH, 8, "natural", 1000))
    stimulus.beats(values[:ROWS * WIDTH // 2 + EXTRA_BEATS])
    stimulus.end()
    return stimulus


def main():
    records = defaults().records
    gen_cases.check_rules(records)
    expected = gen_cases.cup_model.process(records, gen_cases.package_directions())
    (gen_cases.CASES / "defaults.in").write_text("\n".join(records) + "\n")
    (gen_cases.CASES / "defaults.out").write_text("\n".join(expected) + "\n")
    beats = sum(record[0] == "O" for record in expected)
    print(f"defaults: {len(records)} stimulus records, {beats} output beats")


if __name__ == "__main__":
    main()
