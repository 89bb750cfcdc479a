# Supply intent check
