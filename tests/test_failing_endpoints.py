# Failing endpoints from the timers on the routed reduced block

import dataclasses
import os

from conftest import ROOT, require

from pwrec import config as config_module
from pwrec.changes import ChangeList, Edit, sha256_file, write_changes
from pwrec.run import _failing_state
from pwrec.timer import TimerPool, extract_spef

CONFIG = ROOT / "blocks/imgpipe/pwrec/reduced.toml"
THREADS = int(os.environ.get("PWREC_TEST_THREADS") or 5)


def test_failing_lists_every_endpoint_below_zero(tmp_path):
    config = config_module.load(CONFIG)
    require(config.database)
    config = dataclasses.replace(config, work=tmp_path, threads=THREADS)
    print("extract the reduced block's start and load the timers")
    spef = extract_spef(config, tmp_path / "start.spef", tmp_path / "logs")
    with TimerPool(config, spef, tmp_path / "timers") as pool:
        # raise every low-Vt logic cell to RVT, so that the slow corner misses setup
        pool.command("cells", str(tmp_path / "cells"), names=["typical"])
        edits = []
        with open(tmp_path / "cells" / "cells.tsv", encoding="utf-8") as stream:
            header = stream.readline().rstrip("\n").split("\t")
            for line in stream:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                master = row["master"]
                if row["dont_touch"] == "1" or row["clock"] == "1" or row["fixed"] == "1" or row["port"] == "1":
                    continue
                for flavor in ("_SL", "_L"):
                    if master.endswith("_ASAP7_75t" + flavor):
                        edits.append(Edit("vt", row["inst"], master, master[: -len(flavor)] + "_R"))
        changes = write_changes(tmp_path / "slow.txt", ChangeList(sha256_file(config.database), str(config.database),
                                                                  config.name, edits))
        print(f"raise {len(edits)} cells to RVT")
        pool.apply(tmp_path / "slow.txt")
        state = _failing_state(pool)
        expected = {}
        for scenario, endpoints in pool.endpoints().items():
            for pin, (setup, hold) in endpoints.items():
                if setup is not None and setup < 0.0:
                    expected[scenario, pin, "setup"] = setup
                if hold is not None and hold < 0.0:
                    expected[scenario, pin, "hold"] = hold
    print(f"{len(state)} failing endpoint checks from the failing command, {len(expected)} from the endpoint tables")

    assert expected, "raising the block to RVT left no failing endpoint to compare"
    assert set(state) == set(expected)
    for key, slack in state.items():
        assert abs(slack - expected[key]) < 1e-3, key


def test_long_reply_comes_through_a_file(tmp_path):
    from pwrec.timer import Timer, TimerError, tcl_list

    print("a reply line of 20 kB, which OpenROAD's stdout would cut, is read back from its file")
    names = [f"u_core.g_stage\\[{index}\\].u_filter/_{index:05d}_" for index in range(600)]
    reply = tmp_path / "reply.1.7.txt"
    reply.write_text("{" + "cells {" + tcl_list(names) + "} side {}" + "}", encoding="utf-8")
    timer = Timer("func_slow", {}, tmp_path)
    timer._replies.put(f"@@pwrec 7 file 12 {reply}")
    result, _ = timer._wait_reply(7, 5)
    assert result["cells"] == names
    assert not reply.exists()

    # a reply file that has gone is an error, not an empty reply
    timer._replies.put(f"@@pwrec 8 file 12 {tmp_path / 'missing.txt'}")
    try:
        timer._wait_reply(8, 5)
    except TimerError as error:
        assert "unreadable" in str(error)
    else:
        raise AssertionError("a missing reply file was accepted")
