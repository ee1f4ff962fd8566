# pwrec command line

import argparse
import sys
import traceback

from pwrec import __version__
from pwrec import config as config_module
from pwrec.changes import ChangeListError
from pwrec.config import ConfigError

EXIT_OK = 0
EXIT_MISSED = 1
EXIT_INPUT = 2
EXIT_FAILED = 3


class InputError(Exception):
    """Bad or unsupported input, found before anything was written."""


def _check(args):
    from pwrec.run import check
    config = config_module.load(args.config)
    check(config, args.changes)
    print(f"pwrec check: {config.name}: every input is usable")
    return EXIT_OK


def _run(args):
    from pwrec.run import run_pass
    config = config_module.load(args.config)
    summary = run_pass(config, log=args.log)
    return EXIT_OK if summary.get("met", False) else EXIT_MISSED


def _optimize(args):
    from pwrec.run import run_optimize
    config = config_module.load(args.config)
    run_optimize(config)
    return EXIT_OK


def _replay(args):
    from pwrec.replay import ReplayRefused, replay
    config = config_module.load(args.config)
    try:
        replay(args.changes, args.start, args.out, config)
    except ReplayRefused as error:
        raise InputError(str(error)) from None
    return EXIT_OK


def _judge(args):
    from pwrec.judge import JudgeError, judge
    from pwrec.replay import ReplayError, load_settings
    config = config_module.load(args.config)
    odb = config_module.Path(args.odb).resolve()
    spef = config_module.Path(args.spef).resolve()
    out = config_module.Path(args.out).resolve()
    for path, what in ((odb, "database"), (spef, "parasitics")):
        if not path.is_file():
            raise InputError(f"{what} {path} not found")
    if out == odb.parent:
        raise InputError(f"output folder {out} is the folder of the database")
    try:
        settings = load_settings(config)
    except ReplayError as error:
        raise InputError(str(error)) from None

    # Judge has no bars, so failing slack still ends with 0. A timer that
    # cannot run ends with 3, as any other step that fails.
    try:
        judge(odb, spef, settings, out)
    except JudgeError as error:
        print(f"pwrec judge: {error}", file=sys.stderr)
        return EXIT_FAILED
    return EXIT_OK


def _compare(args):
    from pwrec.compare import compare, write_tables
    config = config_module.load(args.config)
    for folder in (args.base, args.result):
        if not (config_module.Path(folder) / "judge.json").is_file():
            raise InputError(f"{folder}: not a judged result (no judge.json)")
    reference = args.route_reference or config.work / "null" / "route.json"
    result = compare(args.base, args.result, route_reference=reference, dont_touch=config.dont_touch)
    write_tables(result, config_module.Path(args.result) / "compare")
    print(result["text"])
    return EXIT_OK if result.get("met", False) else EXIT_MISSED


def _correlate(args):
    from pwrec.correlate import correlate
    config = config_module.load(args.config)
    report, text = correlate(config, args.changes, args.out)
    print(text)
    return EXIT_OK if report["above"] == 0 else EXIT_MISSED


def main(argv=None):
    parser = argparse.ArgumentParser(prog="pwrec", description="Post-route leakage recovery for routed ASAP7 blocks.")
    parser.add_argument("--version", action="version", version=f"pwrec {__version__}")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="validate every input and write nothing")
    command.add_argument("config")
    command.add_argument("changes", nargs="?")
    command.set_defaults(handler=_check)

    command = commands.add_parser("run", help="one whole pass: export, optimize, apply, judge, back out")
    command.add_argument("config")
    command.set_defaults(handler=_run)

    command = commands.add_parser("optimize", help="export and optimize, write the change list and reasons")
    command.add_argument("config")
    command.set_defaults(handler=_optimize)

    command = commands.add_parser("replay", help="replay a change list on a start database and route it")
    command.add_argument("config")
    command.add_argument("changes")
    command.add_argument("start")
    command.add_argument("out")
    command.set_defaults(handler=_replay)

    command = commands.add_parser("judge", help="time a routed database on its parasitics in fresh timers")
    command.add_argument("config")
    command.add_argument("odb")
    command.add_argument("spef")
    command.add_argument("out")
    command.set_defaults(handler=_judge)

    command = commands.add_parser("compare", help="compare two judged results bar by bar")
    command.add_argument("config")
    command.add_argument("base")
    command.add_argument("result")
    command.add_argument("--route-reference", help="route.json of the empty change list's replay")
    command.set_defaults(handler=_compare)

    command = commands.add_parser("correlate", help="compare the engine's endpoint slack with OpenSTA's")
    command.add_argument("config")
    command.add_argument("changes", nargs="?")
    command.add_argument("--out", help="folder for the tables (default WORK/correlate)")
    command.set_defaults(handler=_correlate)

    args = parser.parse_args(argv)
    if args.command != "run":
        return _dispatch(args)

    # copy the pass's output to WORK/pass.log, trace included
    from pwrec.tee import PassLog
    with PassLog() as log:
        args.log = log
        return _dispatch(args)


def _dispatch(args):
    try:
        return args.handler(args)
    except (ConfigError, ChangeListError, InputError) as error:
        print(f"pwrec {args.command}: {error}", file=sys.stderr)
        return EXIT_INPUT
    except KeyboardInterrupt:
        return EXIT_INPUT
    except Exception:
        traceback.print_exc()
        print(f"pwrec {args.command}: internal failure, see the trace above", file=sys.stderr)
        return EXIT_FAILED
