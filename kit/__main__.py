import argparse
import sys

from kit.streams import FormatError


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m kit")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="input streams, expected frames and manifest")
    vectors.add_argument("--variant", choices="ab", required=True)
    vectors.add_argument("--map")
    vectors.add_argument("events")
    vectors.add_argument("-o", "--output", required=True)

    compare = commands.add_parser("compare", help="verdict on a capture of the output lanes")
    compare.add_argument("expected")
    compare.add_argument("capture")
    compare.add_argument("--report")

    spy = commands.add_parser("spy", help="lane streams and frames of a spy capture")
    spy.add_argument("--variant", choices="ab", required=True)
    spy.add_argument("--map")
    spy.add_argument("words")
    spy.add_argument("-o", "--output", required=True)
    spy.add_argument("--model", action="store_true")
    spy.add_argument("--reference-lane", type=int, default=0)
    spy.add_argument("--lane-enable")

    args = parser.parse_args(argv)
    try:
        if args.command == "vectors":
            from kit.vectors import write_vectors
            run = write_vectors(args.variant, args.events, args.output, args.map)
            print("vectors: variant %s, %d events, %d lead-in frames, latency %d bit times, written to %s"
                  % (args.variant, run.events, run.lead, run.latency(), args.output))
            return 0
        if args.command == "compare":
            from kit.compare import compare
            return compare(args.expected, args.capture, args.report)
        from kit.spy import decode
        enable = None if args.lane_enable is None else int(args.lane_enable, 16)
        decode(args.variant, args.words, args.output, args.map, args.model, args.reference_lane, enable)
        return 0
    except FormatError as error:
        print("%s: error: %s" % (args.command, error), file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
