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
    setup = args.setup
    frozen = args.frozen
    # Keep model/calibration.json for its own N and sigma unless a file is named.
    if frozen is None:
        default = (setup["bins"], setup["sigma"], setup["roots"]) == (stats.BINS, stats.SIGMA, stats.ROOTS)
        frozen = sc.CALIBRATION_FILE if default else os.path.join(args.out, "calibration.json")
    command = "python3 -m model stats-calibrate"
    if setup["roots"] != stats.ROOTS:
        command += " --bins %d --nzc %d" % (setup["bins"], setup["roots"][0][1])
    if setup["sigma"] != stats.SIGMA:
        command += " --sigma %g" % setup["sigma"]
    try:
        stats.calibrate(args.cores, args.out, args.noise_slots, args.user_slots, frozen, setup, command)
    except stats.CalibrationError as error:
        print("calibrate: FAILED, %s" % error, flush=True)
        return 1
    return 0


def command_noise(args):
    summary = stats.noise_run(args.cores, args.out, args.slots, run_setup=args.setup,
                              calibration_file=args.calibration)
    print("noise: target %s" % ("met" if summary["met"] else "NOT met"), flush=True)
    return 0 if summary["met"] else 1


def command_users(args):
    summary = stats.users_run(args.cores, args.out, args.slots_per_config, run_setup=args.setup,
                              calibration_file=args.calibration)
    print("users: target %s" % ("met" if summary["met"] else "NOT met"), flush=True)
    return 0 if summary["met"] else 1


def add_setup_options(parser):
    parser.add_argument("--bins", type=int, default=stats.BINS, help="bins per occasion N")
    parser.add_argument("--nzc", type=int, help="ZC length, by default the smallest prime of at least N and 17")
    parser.add_argument("--sigma", type=float, default=stats.SIGMA, help="noise per I and Q in input LSBs")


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
    calibrate_parser = commands.add_parser("stats-calibrate", help="pick THRESHOLD and SIDELOBE_RATIO")
    calibrate_parser.add_argument("--cores", type=int, default=2)
    calibrate_parser.add_argument("--out", default="build/model/stats")
    calibrate_parser.add_argument("--noise-slots", type=int, default=4000)
    calibrate_parser.add_argument("--user-slots", type=int, default=250)
    calibrate_parser.add_argument("--frozen", help="output registers, by default model/calibration.json at N = %d "
                                  "and sigma %g, else OUT/calibration.json" % (stats.BINS, stats.SIGMA))
    add_setup_options(calibrate_parser)
    calibrate_parser.set_defaults(handler=command_calibrate)
    noise_parser = commands.add_parser("stats-noise", help="false alarms over noise-only slots")
    noise_parser.add_argument("--cores", type=int, default=2)
    noise_parser.add_argument("--out", default="build/model/stats")
    noise_parser.add_argument("--slots", type=int, default=10000)
    noise_parser.add_argument("--calibration", default=sc.CALIBRATION_FILE)
    add_setup_options(noise_parser)
    noise_parser.set_defaults(handler=command_noise)
    users_parser = commands.add_parser("stats-users", help="detection, duplicates and errors with users")
    users_parser.add_argument("--cores", type=int, default=2)
    users_parser.add_argument("--out", default="build/model/stats")
    users_parser.add_argument("--slots-per-config", type=int, default=200)
    users_parser.add_argument("--calibration", default=sc.CALIBRATION_FILE)
    add_setup_options(users_parser)
    users_parser.set_defaults(handler=command_users)
    args = parser.parse_args(argv)
    if hasattr(args, "bins"):
        try:
            args.setup = stats.setup(args.bins, args.sigma, args.nzc)
        except ValueError as error:
            parser.error(str(error))
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
