import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_signoff_leakage_refuses_a_foreign_table(tmp_path):
    table = tmp_path / "instances.tsv"
    table.write_text("instance\tcell\tpower_w\nu_a\tINVx1_ASAP7_75t_R\t1e-9\n")
    completed = subprocess.run([sys.executable, str(ROOT / "tools" / "signoff_leakage.py"), str(table),
                                str(tmp_path / "missing.odb")], capture_output=True, text=True)
    assert completed.returncode != 0
    assert "unexpected header" in completed.stdout + completed.stderr
