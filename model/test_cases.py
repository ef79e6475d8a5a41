import shutil

from make_cases import BLOCKS, CASE_FILES, CASE_FOLDER, main


def test_committed_cases_match_the_model():
    assert main(["--check"]) == 0


def test_check_fails_on_a_changed_file(tmp_path):
    for name in CASE_FILES:
        shutil.copy(CASE_FOLDER / name, tmp_path / name)
    lines = (tmp_path / "jd_out.mem").read_text().splitlines()
    lines[7] = lines[7][:-1] + ("0" if lines[7][-1] != "0" else "1")
    (tmp_path / "jd_out.mem").write_text("\n".join(lines) + "\n")
    assert main(["--check", "--output", str(tmp_path)]) == 1


def test_file_shapes():
    widths = {"jd_cfg.mem": (30, 8), "jd_tone.mem": (1, 18), "jd_in.mem": (BLOCKS, 156), "jd_out.mem": (BLOCKS, 144), "jd_taps.mem": (2, 8)}
    for name, (count, digits) in widths.items():
        lines = (CASE_FOLDER / name).read_text().splitlines()
        assert len(lines) == count
        assert all(len(line) == digits and int(line, 16) >= 0 for line in lines)
