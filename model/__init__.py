# Reference model of the combiner
