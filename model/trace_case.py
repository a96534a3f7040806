#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dds_model as model
import make_cases


def tone_lines(loaded, running, move):
    lines = []
    totals = [[0, 0] for _ in range(model.SAMPLES_PER_FRAME)]
    for lane in range(loaded.lane_count):
        if not (running >> lane) & 1:
            lines.append(f"lane {lane} does not run")
            continue
        for tone in range(model.TONES):
            staged = loaded.lanes[lane].staged(tone) if move else None
            start = model.visit_start(loaded.lanes[lane].live(tone), staged, move)
            points, _ = model.advance_tone(start)
            for k, (phase, amplitude) in enumerate(points):
                i, q = model.tone_sample(phase, amplitude, loaded.lanes[lane].table)
                totals[k][0] += i
                totals[k][1] += q
                if amplitude:
                    lines.append(f"lane {lane} tone {tone:2} k {k} phase 0x{phase:08x} "
                                 f"amplitude {model.signed(amplitude, 16):6} I {i:7} Q {q:7}")
    return lines, totals


def main():
    parser = argparse.ArgumentParser(description="Print the tone samples behind one frame of a case.")
    parser.add_argument("case", help="case file, for example tests/cases/top_light.hex")
    parser.add_argument("frame", type=int, help="frame number as the case counts it")
    parser.add_argument("--channel", type=int, default=0, help="channel of a top case (default 0)")
    arguments = parser.parse_args()

    case = make_cases.load_case(arguments.case)
    top = case["magic"] == make_cases.TOP_MAGIC
    channel = arguments.channel if top else 0
    report = []

    def before_frame(frame, slices, moving):
        if frame != arguments.frame:
            return
        loaded = slices[channel]
        running = loaded.lane_enable if top or frame > 0 else 0
        move = bool((moving >> channel) & 1)
        report.append(f"frame {frame} channel {channel} shift {loaded.shift} move frame {'yes' if move else 'no'}")
        lines, totals = tone_lines(loaded, running, move)
        report.extend(lines)
        for k, (i, q) in enumerate(totals):
            report.append(f"sample {k} sum I {i} Q {q} gives I {model.combine(i, loaded.shift)} "
                          f"Q {model.combine(q, loaded.shift)}")

    frames = arguments.frame + 1
    if top:
        model.run_top(case["writes"], case["triggers"], frames, before_frame=before_frame)
    else:
        model.run_slice(case["writes"], case["triggers"], frames, before_frame=before_frame)
    if not report:
        report.append(f"frame {arguments.frame} comes before the first move, so every sample is 0")

    period = 4 * (arguments.frame - case["first_frame"])
    for k in range(model.SAMPLES_PER_FRAME):
        if 0 <= period + k < case["periods"]:
            word = case["samples"][(period + k) * (model.SLICES if top else 1) + channel]
            i, q = model.sample_parts(word)
            report.append(f"sample {k} in the case: 0x{word:08x} (I {i} Q {q})")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
