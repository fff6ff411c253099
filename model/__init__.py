# Chiusi-LDPC reference model
import os

# Pin BLAS threads before numpy loads, so runs repeat on the shared machine.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "4")
