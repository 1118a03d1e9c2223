# laypnr: routability of the placed top, judged on a routed copy that is then dropped
set_global_routing_layer_adjustment M2-M7 0.25
set routable [check_routability -report_file $build/reports/routability.rpt]
puts "routable $routable"
