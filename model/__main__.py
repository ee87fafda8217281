"""Model command line"""

import argparse
import sys
import time

from . import run as model_run
from . import scenario as sc


def command_run(args):
    start = time.time()
    scenario = sc.load(args.scenario)
    print("model: running %s (%d slots)" % (args.scenario, len(scenario["slots"])), flush=True)
    output = model_run.run(scenario)
    print("model: %d slots stored, %d records" % (len(output["stored"]), len(output["records"])), flush=True)
    model_run.write_outputs(scenario, output, args.out)
    print("model: wrote %s in %.1f s" % (args.out, time.time() - start), flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="run a scenario and write the model files")
    run_parser.add_argument("scenario")
    run_parser.add_argument("--out", required=True)
    run_parser.set_defaults(handler=command_run)
    args = parser.parse_args(argv)
    args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
