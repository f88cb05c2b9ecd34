# MODEL CHECKING
.PHONY: model
model: ## check the hazard and replay rules with the Murphi models
	THREADS=$(THREADS) model/murphi/run_models.sh $(BUILD)/model
