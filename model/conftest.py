import os

# Hold the BLAS threads to one, because the tests never call BLAS and numpy would start one per core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
