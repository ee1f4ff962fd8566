# Dont-touch nets through the ECO route

import json
import os
import shutil
import subprocess
import time

import pytest

from conftest import CASES, NLDM, ROOT, openroad_binary, require

from pwrec import config as config_module
from pwrec import dont_touch
from pwrec.changes import sha256_file
from pwrec.compare import compare
from pwrec.replay import replay, write_tcl_settings

CASE = CASES / "dont_touch"
START = ROOT / "build" / "imgpipe_reduced" / "rvt" / "results" / "asap7" / "imgpipe_reduced" / "base" / "6_final.odb"
SDC = ROOT / "blocks" / "imgpipe" / "sdc" / "imgpipe.sdc"
NET = "bus_clk"
MODES = {"func": {"SIGNOFF_MODE": "func", "PIX_PERIOD": "500", "clock_tree_built": "1"},
         "test": {"SIGNOFF_MODE": "test", "PIX_PERIOD": "500", "clock_tree_built": "1"}}

# The route takes the whole die whatever the edit, so CI, which has the
# machine to itself, gives it every core. Elsewhere it takes three.
THREADS = int(os.environ.get("PWREC_TEST_THREADS") or (min(14, os.cpu_count() or 1) if os.environ.get("CI") else 3))


def progress(message):
    print(f"dont-touch test: {message}", flush=True)


def run_tcl(script, **variables):
    environment = dict(os.environ, **variables)
    completed = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit", str(require(script))],
                               env=environment, capture_output=True, text=True, timeout=120)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    return completed.stdout


def write_config(folder, database):
    """Pass configuration of the reduced block with the test's own constraint on NET."""
    lines = [f'name = "imgpipe_reduced"', f'database = "{database}"', f'work = "{folder / "work"}"',
             'dont_use = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]', f"threads = {THREADS}", ""]
    for name, variables in MODES.items():
        settings = ", ".join(f'{key} = "{value}"' for key, value in variables.items())
        lines += ["[[mode]]", f'name = "{name}"', f'sdc = ["{require(SDC)}", "{require(CASE / "hold.sdc")}"]',
                  f"vars = {{ {settings} }}", ""]
    for name, role in (("SS", "slow"), ("TT", "typical"), ("FF", "fast")):
        lines += ["[[corner]]", f'name = "{name}"', f'role = "{role}"',
                  f'liberty = ["{NLDM}/asap7sc7p5t_*VT_{name}_nldm_2[12]*.lib*"]',
                  f'macro_liberty = ["{NLDM}/fakeram7_256x32.lib"]', ""]
    path = folder / "dont_touch.toml"
    path.write_text("\n".join(lines))
    return config_module.load(path)


def judged_folder(folder, database, config):
    """A judged folder that carries only what the dont-touch bar reads.

    The timing bars are left without figures, so only the dont-touch row
    of a comparison of two such folders is meant.
    """
    typical = next(corner for corner in config.corners if corner.role == "typical")
    (folder / "settings").mkdir(parents=True)
    for mode in config.modes:
        write_tcl_settings(folder / "settings" / f"{mode.name}_TT.tcl", {
            "odb": str(database),
            "liberty": [str(path) for path in typical.liberty + typical.macro_liberty],
            "mode": mode.name,
            "sdc": [str(path) for path in mode.sdc],
            "mode_vars": [item for pair in mode.vars.items() for item in pair],
        })
    (folder / "judge.json").write_text(json.dumps({"odb": str(database), "scenarios": {}, "leakage": {}}))
    return folder


def dont_touch_row(outcome):
    rows = [row for row in outcome["bars"] if row["bar"] == dont_touch.BAR]
    assert len(rows) == 1, outcome["text"]
    return rows[0]


@pytest.fixture(scope="module")
def replayed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("dont_touch")
    started = time.monotonic()

    # work on a copy, never on the frozen start
    database = folder / "start.odb"
    shutil.copy(require(START), database)
    database.chmod(0o644)
    config = write_config(folder, database)

    # downsize the cell nearest to the dont-touch net
    picked = run_tcl(CASE / "pick.tcl", PWREC_DATABASE=str(database), PWREC_NET=NET)
    line = next(row for row in picked.splitlines() if row.startswith("pick: "))
    inst, from_master, to_master, distance = line[len("pick: "):].split("\t")
    progress(f"downsizing {inst} from {from_master} to {to_master}, {float(distance) / 1000:.3f} um from {NET}")
    changes = folder / "changes.txt"
    changes.write_text(f"# pwrec changes 1\n# start {sha256_file(database)} {database}\n# design imgpipe_reduced\n"
                       f"size\t{inst}\t{from_master}\t{to_master}\n")

    # replay and route with the net held
    progress(f"replaying on {THREADS} threads")
    figures = replay(changes, database, folder / "replay", config, timeout=1500)
    progress(f"replay done in {figures['wall_seconds']} s")
    base = judged_folder(folder / "base", database, config)
    result = judged_folder(folder / "result", folder / "replay" / "result.odb", config)
    yield {"folder": folder, "config": config, "figures": figures, "base": base, "result": result,
           "started": started}
    progress(f"module took {time.monotonic() - started:.0f} s")


def test_replay_keeps_the_dont_touch_net(replayed):
    figures = replayed["figures"]
    assert figures["resized_cells"] == 1 and figures["rerouted"]
    assert figures["held_nets"] == 1

    # the bar row compares pins and wires read afresh from both databases
    outcome = compare(replayed["base"], replayed["result"], route_reference=0)
    row = dont_touch_row(outcome)
    progress(f"held replay: {row['base']}, {row['result']}")
    assert row["met"], row["note"]
    assert row["base"].startswith("1 nets")


def test_planted_wire_change_fails_the_bar(replayed):
    folder = replayed["folder"]
    planted = folder / "planted.odb"
    run_tcl(CASE / "plant.tcl", PWREC_DATABASE=str(folder / "replay" / "result.odb"),
            PWREC_PLANTED=str(planted), PWREC_NET=NET)
    result = judged_folder(folder / "planted", planted, replayed["config"])

    outcome = compare(replayed["base"], result, route_reference=0)
    row = dont_touch_row(outcome)
    progress(f"planted wire: {row['result']}: {row['note']}")
    assert not row["met"]
    assert f"net {NET} wires differ" in row["note"]
    assert not outcome["met"]


def write_rows(path, rows):
    path.write_text("kind\tname\titem\n" + "".join("\t".join(row) + "\n" for row in rows))
    return path


def test_table_differences_name_each_change(tmp_path):
    base_rows = [("net", "n1", "pin u1/Y:OUTPUT"), ("net", "n1", "pin u2/A:INPUT"),
                 ("net", "n1", "shape wire M2 0 0 100 18"), ("net", "n2", "pin u3/Y:OUTPUT"),
                 ("inst", "u9", "master DFFHQx4_ASAP7_75t_R"), ("inst", "u9", "place 100 200 R0 PLACED")]
    base = dont_touch.read_table(write_rows(tmp_path / "base.tsv", base_rows))
    assert dont_touch.differences(base, base) == []

    # a lost sink, a moved segment, a new master, a net no longer flagged, a net flagged anew
    result_rows = [("net", "n1", "pin u1/Y:OUTPUT"), ("net", "n1", "shape wire M2 0 36 100 54"),
                   ("inst", "u9", "master DFFHQNx2_ASAP7_75t_R"), ("inst", "u9", "place 100 200 R0 PLACED"),
                   ("net", "n3", "pin u4/Y:OUTPUT")]
    result = dont_touch.read_table(write_rows(tmp_path / "result.tsv", result_rows))
    found = dont_touch.differences(base, result)
    progress(f"{len(found)} differences: {found}")
    assert any(line.startswith("net n1 pins differ (lost u2/A:INPUT") for line in found)
    assert any(line.startswith("net n1 wires differ") for line in found)
    assert "cell u9 master DFFHQx4_ASAP7_75t_R became DFFHQNx2_ASAP7_75t_R" in found
    assert "net n2 is gone or no longer dont-touch" in found
    assert "net n3 is dont-touch in the result only" in found
    assert len(found) == 5


def test_unparsed_table_row_is_an_error(tmp_path):
    with pytest.raises(dont_touch.DontTouchError):
        dont_touch.read_table(write_rows(tmp_path / "bad.tsv", [("net", "n1", "wire M2 0 0 1 1")]))
    with pytest.raises(dont_touch.DontTouchError):
        dont_touch.read_table(write_rows(tmp_path / "short.tsv", [("net", "n1")]))
