s|"+test=warmup +cases=|"+test=warm_up +cases=|
