`timescale 1ns/1ps

// attaches the port monitor to every stripe, at RTL and in netlists
bind clu_stripe stripe_port_monitor u_port_monitor (.*);
