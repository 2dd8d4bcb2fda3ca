# Murphi models, run outside CI
.PHONY: model
model:
	$(MAKE) -C model model
