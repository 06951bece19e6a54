# Self-test options

from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


def pytest_addoption(parser):
    parser.addoption("--cases", type=Path, default=REPOSITORY / "tests" / "cases",
                     help="case folder that must match a fresh run of the generator "
                          "(default tests/cases)")
