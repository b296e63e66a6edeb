import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK_VIEWS = ROOT / "scripts" / "check_views.py"
GOOD = ROOT / "tests" / "cases" / "views_good"
BAD = ROOT / "tests" / "cases" / "views_bad"
CORNERS = ("ss", "ff", "tt")

NETLIST = """module pincer_fft (clk_core,
    rst_core_n,
    scan_en,
    test_mode,
    cell_valid,
    smp_data,
    cell_data);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input test_mode;
 output cell_valid;
 input [1:0] smp_data;
 output [1:0] cell_data;

 wire _000_;
endmodule
"""


# The views that the repository must not hold (GDS, netlists and SPEF) are
# written here, the rest is copied from the hand-written case.
def views(tmp_path, **replacements):
    folder = tmp_path / "views"
    shutil.copytree(GOOD, folder)
    (folder / "pincer_fft.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58")
    (folder / "pincer_fft.v").write_text(NETLIST)
    (folder / "pincer_fft_pg.v").write_text(NETLIST.replace(" input clk_core;", " inout VDD;\n inout VSS;\n input clk_core;"))
    for corner in CORNERS:
        (folder / f"pincer_fft_{corner}.spef").write_text(
            f'*SPEF "ieee 1481-1999"\n*DESIGN "pincer_fft"\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n')
    for target, source in replacements.items():
        shutil.copy(BAD / source, folder / target)
    return folder


def run(folder):
    result = subprocess.run([sys.executable, str(CHECK_VIEWS), "--views", str(folder), "--corners", *CORNERS],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_good_views_pass(tmp_path):
    code, output = run(views(tmp_path))
    assert code == 0, output
    assert "check_views: PASS" in output
    assert "clock-to-output cell_data[0]: 414.00 ps at ss, 227.70 ps at ff" in output


def test_fast_model_with_slow_delays_fails(tmp_path):
    code, output = run(views(tmp_path, **{"pincer_fft_ff.lib": "pincer_fft_ff_ss_delays.lib"}))
    assert code == 1, output
    assert "3 of 3 outputs are not faster at ff than at ss by 5% (cell_data[0]: 413.79 ps against 414.00 ps)" in output


def test_model_without_clock_pin_fails(tmp_path):
    code, output = run(views(tmp_path, **{"pincer_fft_ss.lib": "pincer_fft_ss_no_clock.lib"}))
    assert code == 1, output
    assert "pincer_fft_ss.lib: no clock pin clk_core" in output


def test_model_of_another_cell_fails(tmp_path):
    code, output = run(views(tmp_path, **{"pincer_fft_ss.lib": "pincer_fft_ss_other_cell.lib"}))
    assert code == 1, output
    assert "pincer_fft_ss.lib: no cell named pincer_fft" in output


def test_lef_with_another_port_list_fails(tmp_path):
    code, output = run(views(tmp_path, **{"pincer_fft.lef": "pincer_fft_extra_pin.lef"}))
    assert code == 1, output
    assert "pincer_fft_tt.lib lacks 1 pins of pincer_fft.lef (ofs_valid)" in output
    assert "pincer_fft.v lacks 1 pins of pincer_fft.lef (ofs_valid)" in output


def test_model_constraints_with_driving_cell_fail(tmp_path):
    code, output = run(views(tmp_path, **{"common_model.sdc": "common_model_driving.sdc"}))
    assert code == 1, output
    assert "common_model.sdc still has set_driving_cell" in output


def test_missing_and_empty_views_fail(tmp_path):
    folder = views(tmp_path)
    (folder / "pincer_fft_tt.spef").unlink()
    (folder / "pincer_fft.gds").write_bytes(b"")
    (folder / "pincer_fft_pins.txt").write_text("")
    code, output = run(folder)
    assert code == 1, output
    assert "pincer_fft_tt.spef is missing" in output
    assert "pincer_fft.gds is empty" in output
    assert "pincer_fft_pins.txt is empty" in output


def test_cut_model_fails(tmp_path):
    folder = views(tmp_path)
    lines = (folder / "pincer_fft_ff.lib").read_text().splitlines(keepends=True)
    (folder / "pincer_fft_ff.lib").write_text("".join(lines[:len(lines) // 2]))
    code, output = run(folder)
    assert code == 1, output
    assert "pincer_fft_ff.lib: Liberty ends inside a group" in output
    assert "can't compare ss and ff" in output
