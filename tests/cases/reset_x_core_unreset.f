+define+RESET_X_SKIP_CORE
