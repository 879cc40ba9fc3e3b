// Time unit of the bench
`timescale 1ns/1ps
