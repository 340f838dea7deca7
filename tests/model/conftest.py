import os

# one thread for numpy's BLAS, which the model and tests never call
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
