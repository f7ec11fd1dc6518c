# ---------------------------------------------------------------------------
# python.mk : reference model test target
# ---------------------------------------------------------------------------

.PHONY: model-test
model-test:
	python3 -c "import pytest" 2>/dev/null || python3 -m pip install --quiet pytest
	python3 -m pytest -q model/test_eis_model.py
