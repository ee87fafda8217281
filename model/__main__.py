"""Model command line"""

import argparse
import os
import sys
import time

from . import run as model_run
from . import scenario as sc
from . import stats


def command_run(args):
    start = time.time()
    scenario = sc.load(args.scenario)
    print("model: running %s (%d slots)" % (args.scenario, len(scenario["slots"])), flush=True)
    output = model_run.run(scenario)
    print("model: %d slots stored, %d records, computed in %.1f s" %
          (len(output["stored"]), len(output["records"]), time.time() - start), flush=True)
    model_run.write_outputs(scenario, output, args.out, stages=not args.no_stages)
    print("model: wrote %s in %.1f s" % (args.out, time.time() - start), flush=True)


def describe_record(words):
    w0, w1, w2, w3 = words
    kind = w0 >> 28
    head = "slot %4d flags %x set %2d" % (w0 & 0xFFF, (w0 >> 24) & 0xF, (w0 >> 20) & 0xF)
    if kind == 1:
        angle = (w1 >> 16) - (1 << 16 if w1 >> 31 else 0)
        return "USER %s occ %d beam %2d cell %3d angle %7.3f delay %7.3f P %8d F %8d" % (
            head, (w0 >> 19) & 1, (w2 >> 24) & 0x1F, w3 >> 24, angle / 256, (w1 & 0xFFFF) / 256,
            w2 & 0xFFFFFF, w3 & 0xFFFFFF)
    if kind == 2:
        return "SLOT %s ring %3d users %d+%d candidates %d+%d bins %d gap %d from %d" % (
            head, w1 >> 16, (w1 >> 8) & 0xFF, w1 & 0xFF, (w3 >> 8) & 0xFF, w3 & 0xFF, (w3 >> 16) & 0xFF,
            (w2 >> 8) & 0xFFF, w2 >> 20)
    return "type %d record %08x %08x %08x %08x" % (kind, w0, w1, w2, w3)


def command_show(args):
    with open(args.reports) as handle:
        for line in handle:
            if not line.startswith("#"):
                print(describe_record([int(field, 16) for field in line.split()]))


def command_calibrate(args):
    frozen = args.frozen or sc.CALIBRATION_FILE
    command = "python3 -m model stats-calibrate"
    if tuple(args.lengths) != stats.LENGTHS:
        command += " --lengths " + " ".join(str(n) for n in args.lengths)
    if args.delay_rules:
        command += " --delay-rules %d %d" % tuple(args.delay_rules)
    if args.keep_others:
        command += " --keep-others"
    try:
        stats.calibrate(args.cores, args.out, args.lengths, args.noise_slots, args.user_slots, frozen, command,
                        args.delay_rules, args.keep_others)
    except stats.CalibrationError as error:
        print("calibrate: FAILED, %s" % error, flush=True)
        return 1
    return 0


def command_noise(args):
    summaries = stats.run_points("noise", args.cores, args.out, args.lengths, args.sigmas, args.calibration,
                                 args.common, slots=args.slots)
    return 0 if stats.judge(summaries, "noise") else 1


def command_users(args):
    summaries = stats.run_points("users", args.cores, args.out, args.lengths, args.sigmas, args.calibration,
                                 args.common, slots_per_level=args.slots_per_level, strong_slots=args.strong_slots)
    return 0 if stats.judge(summaries, "users") else 1


def command_points(args):
    table, met = stats.points_table(args.out, args.lengths, args.sigmas)
    with open(os.path.join(args.out, "points.md"), "w") as handle:
        handle.write(table)
    print(table, end="", flush=True)
    print("points: targets %s" % ("met at every point" if met else "NOT met"), flush=True)
    return 0 if met else 1


def add_point_options(parser):
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--out", default="build/model/stats")
    parser.add_argument("--lengths", type=int, nargs="+", default=list(stats.LENGTHS), help="bins per occasion N")
    parser.add_argument("--sigmas", type=float, nargs="+", default=list(stats.SIGMAS),
                        help="noise per I and Q in input LSBs")


def check_points(parser, args):
    for bins in args.lengths:
        for sigma in args.sigmas:
            try:
                stats.setup(bins, sigma)
            except ValueError as error:
                parser.error(str(error))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="run a scenario and write the model files")
    run_parser.add_argument("scenario")
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--no-stages", action="store_true",
                            help="write no replay.hex and no stage files, for long runs")
    run_parser.set_defaults(handler=command_run)
    show_parser = commands.add_parser("show", help="print a reports.hex file as text")
    show_parser.add_argument("reports")
    show_parser.set_defaults(handler=command_show)
    calibrate_parser = commands.add_parser("stats-calibrate",
                                           help="pick THRESHOLD, SECOND_RATIO and SIDELOBE_RATIO per length")
    calibrate_parser.add_argument("--cores", type=int, default=2)
    calibrate_parser.add_argument("--out", default="build/model/stats")
    calibrate_parser.add_argument("--lengths", type=int, nargs="+", default=list(stats.LENGTHS))
    calibrate_parser.add_argument("--noise-slots", type=int, default=4000)
    calibrate_parser.add_argument("--user-slots", type=int, default=40, help="slots per family, SNR and sigma")
    calibrate_parser.add_argument("--frozen", help="output registers, model/calibration.json by default")
    calibrate_parser.add_argument("--delay-rules", type=int, nargs=2, metavar=("W", "G"),
                                  help="delay window and guard set by hand in DELAY_RULES")
    calibrate_parser.add_argument("--keep-others", action="store_true",
                                  help="keep the entries of lengths not calibrated now")
    calibrate_parser.set_defaults(handler=command_calibrate, sigmas=[stats.CALIBRATION_SIGMA])
    noise_parser = commands.add_parser("stats-noise", help="false alarms over noise-only slots at every point")
    add_point_options(noise_parser)
    noise_parser.add_argument("--slots", type=int, default=10000)
    noise_parser.add_argument("--calibration", default=sc.CALIBRATION_FILE)
    noise_parser.add_argument("--common", action="store_true", help="use the common registers at every length")
    noise_parser.set_defaults(handler=command_noise)
    users_parser = commands.add_parser("stats-users", help="detection and duplicates with users at every point")
    add_point_options(users_parser)
    users_parser.add_argument("--slots-per-level", type=int, default=60, help="slots per family and SNR")
    users_parser.add_argument("--strong-slots", type=int, default=300)
    users_parser.add_argument("--calibration", default=sc.CALIBRATION_FILE)
    users_parser.add_argument("--common", action="store_true", help="use the common registers at every length")
    users_parser.set_defaults(handler=command_users)
    points_parser = commands.add_parser("stats-points", help="table of every point from the noise and user runs")
    add_point_options(points_parser)
    points_parser.set_defaults(handler=command_points)
    args = parser.parse_args(argv)
    if hasattr(args, "lengths"):
        check_points(parser, args)
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
