# Command line

from conftest import run_pwrec, tree


def test_check_on_bad_configuration(case_copy, monkeypatch):
    cases = case_copy("config")
    before = tree(cases)
    completed = run_pwrec(["check", "unknown_key.toml"], cwd=cases)
    assert completed.returncode == 2
    assert completed.stdout == ""
    assert completed.stderr.startswith("pwrec check: ")
    assert "unknown_key.toml" in completed.stderr
    assert "max_iteration" in completed.stderr
    assert tree(cases) == before


def test_check_on_missing_configuration(tmp_path):
    completed = run_pwrec(["check", "absent.toml"], cwd=tmp_path)
    assert completed.returncode == 2
    assert completed.stderr.startswith("pwrec check: ")
    assert "absent.toml" in completed.stderr
    assert list(tmp_path.iterdir()) == []


def test_compare_on_missing_folder_fails(case_copy, tmp_path):
    cases = case_copy("config")
    base = tmp_path / "no_base"
    result = tmp_path / "no_result"
    completed = run_pwrec(["compare", str(cases / "good.toml"), str(base), str(result)], cwd=tmp_path)
    assert completed.returncode in (1, 2)
    assert completed.stderr.startswith("pwrec compare: ")
    assert "no_base" in completed.stderr
    assert not result.exists()


def test_compare_api_on_missing_folder_is_not_met(tmp_path):
    from pwrec.compare import compare

    outcome = compare(tmp_path / "no_base", tmp_path / "no_result", route_reference=0)
    assert outcome["met"] is False
    assert any("no_base" in row["note"] for row in outcome["bars"] if not row["met"])
