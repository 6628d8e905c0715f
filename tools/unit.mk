# Simulator command of the unit tests

RUN_FADD_CHECK = SIMULATOR="poppy sim --threads 1" $(PYTHON) tests/fadd/run_fadd.py --build build/fadd
