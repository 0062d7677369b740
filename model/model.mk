MODEL_THREADS ?= 4

.PHONY: model model-test model-vectors

model:
	python3 model/murphi/run_models.py --threads $(MODEL_THREADS) --build build/model/murphi

model-test:
	python3 -m unittest discover -s model -t . -p 'test_*.py'

model-vectors:
	python3 model/gen_vectors.py --seed 1 --operations 300
