rerouted
